// Partition registers and memory access sequencer behind the ring node. A command
// is served once per raise of cmd_valid: register accesses finish at once, memory
// accesses copy address and data into the held registers and wait for a spare cycle
// of the template or walk port. cmd_done pulses for one cycle with the read data.
module psf_cfg
  import psf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // ring node command
  input  logic                             cmd_valid,
  input  logic [2:0]                       cmd_op,
  input  logic [15:0]                      cmd_addr,
  input  logic [63:0]                      cmd_wdata,
  output logic                             cmd_done,
  output logic [63:0]                      cmd_rdata,

  // configuration and status
  output logic                             ctrl_enable,
  output logic [PADS-1:0][THRESH_W-1:0]    thresh,
  output logic [PADS-1:0][TARGET_W-1:0]    switch_level,
  input  logic [7:0]                       queue_count,
  input  logic                             engine_busy,
  input  logic                             result_unresolved,

  // held memory access
  output logic                             mem_write,
  output logic [8:0]                       mem_addr,
  output logic [63:0]                      mem_wdata,

  // template ports
  output logic                             tpl_req_a,
  output logic                             tpl_req_b,
  input  logic                             tpl_grant,
  input  logic                             tpl_done,
  input  logic [63:0]                      tpl_rdata,

  // walk table port
  output logic                             walk_req,
  input  logic                             walk_grant,
  input  logic                             walk_done,
  input  logic [31:0]                      walk_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    MEMORY,
    SERVED
  } state_t;

  state_t      state;
  logic        start;
  logic        reg_write;
  logic        reg_read;
  logic        mem_access;
  logic [1:0]  target;
  logic        immediate;
  logic        finish;
  logic        thresh_hit;
  logic        switch_hit;
  logic [3:0]  index;
  logic [63:0] reg_rdata;
  logic [63:0] finish_rdata;
  logic        hold_clk;
  logic        status_unresolved;

  // command decode
  assign start = cmd_valid & (state == IDLE);
  assign reg_write = start & (cmd_op == OP_REG_WRITE);
  assign reg_read = start & (cmd_op == OP_REG_READ);
  assign mem_access = start & ((cmd_op == OP_MEM_WRITE) | (cmd_op == OP_MEM_READ));
  assign target = cmd_addr[11:10];
  assign immediate = start & ~(mem_access & (target != 2'd3));
  assign finish = immediate | tpl_done | walk_done;

  assign thresh_hit = (cmd_addr[15:4] == 12'h001);
  assign switch_hit = (cmd_addr[15:4] == 12'h002);
  assign index = cmd_addr[3:0];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (immediate)
            state <= SERVED;
          else if (start)
            state <= MEMORY;
        MEMORY:
          if (tpl_done || walk_done)
            state <= SERVED;
        SERVED:
          if (!cmd_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ctrl_enable <= 1'b0;
    else if (reg_write && cmd_addr == 16'h0000)
      ctrl_enable <= cmd_wdata[0];
  end

  // unresolved result seen
  // A new unresolved result wins over a clear in the same cycle, so that none goes unreported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_unresolved <= 1'b0;
    else if (result_unresolved)
      status_unresolved <= 1'b1;
    else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
      status_unresolved <= 1'b0;
  end

  // per-pad registers
  // Their clock gates are open during reset, so the reset values also load on a
  // clock edge. A two-state simulation whose rst_n starts low sees no reset edge.
  for (genvar p = 0; p < PADS; p++) begin : g_pad
    logic                  thresh_clk;
    logic                  switch_clk;
    logic [THRESH_W-1:0]   thresh_value;
    logic [TARGET_W-1:0]   switch_value;

    psf_clock_gate u_thresh_gate (
      .clk        (clk),
      .enable     ((reg_write && thresh_hit && index == p) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (thresh_clk)
    );

    psf_clock_gate u_switch_gate (
      .clk        (clk),
      .enable     ((reg_write && switch_hit && index == p) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (switch_clk)
    );

    always_ff @(posedge thresh_clk or negedge rst_n) begin
      if (!rst_n)
        thresh_value <= '1;
      else
        thresh_value <= cmd_wdata[THRESH_W-1:0];
    end

    always_ff @(posedge switch_clk or negedge rst_n) begin
      if (!rst_n)
        switch_value <= 16'h7FFF;
      else
        switch_value <= cmd_wdata[TARGET_W-1:0];
    end

    assign thresh[p] = thresh_value;
    assign switch_level[p] = switch_value;
  end

  // register read
  always_comb begin
    reg_rdata = '0;
    if (cmd_addr == 16'h0000)
      reg_rdata[0] = ctrl_enable;
    else if (cmd_addr == 16'h0001)
      reg_rdata[9:0] = {status_unresolved, engine_busy, queue_count};
    else if (thresh_hit)
      reg_rdata[THRESH_W-1:0] = thresh[index];
    else if (switch_hit)
      reg_rdata[TARGET_W-1:0] = switch_level[index];
  end

  // held memory access
  psf_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (mem_access),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    mem_write <= (cmd_op == OP_MEM_WRITE);
    mem_addr <= cmd_addr[8:0];
    mem_wdata <= cmd_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_req_a <= 1'b0;
      tpl_req_b <= 1'b0;
      walk_req <= 1'b0;
    end else begin
      if (mem_access && target == 2'd0)
        tpl_req_a <= 1'b1;
      else if (tpl_grant)
        tpl_req_a <= 1'b0;

      if (mem_access && target == 2'd1)
        tpl_req_b <= 1'b1;
      else if (tpl_grant)
        tpl_req_b <= 1'b0;

      if (mem_access && target == 2'd2)
        walk_req <= 1'b1;
      else if (walk_grant)
        walk_req <= 1'b0;
    end
  end

  // completion
  always_comb begin
    finish_rdata = '0;
    if (reg_read)
      finish_rdata = reg_rdata;
    else if (tpl_done)
      finish_rdata = tpl_rdata;
    else if (walk_done)
      finish_rdata[31:0] = walk_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cmd_done <= 1'b0;
    else
      cmd_done <= finish;
  end

  always_ff @(posedge clk) begin
    if (finish)
      cmd_rdata <= finish_rdata;
  end

endmodule
