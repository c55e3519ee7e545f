// Template macro ports. The engine's read of the cycle goes to the macro or macros
// that it asks for, and a pending configuration access takes one macro only in a
// cycle without an engine read of either. The pins are driven straight from the engine's request flops and the held
// configuration registers, so an engine read still returns its word in the next
// cycle.
module psf_tpl_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // engine
  input  logic        tpl_read_a,
  input  logic        tpl_read_b,
  input  logic [8:0]  tpl_addr,

  // configuration access
  input  logic        cfg_req_a,
  input  logic        cfg_req_b,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_grant,
  output logic        cfg_done,
  output logic [63:0] cfg_rdata,

  // phases 0 to 3
  output logic        tpl_a_men,
  output logic        tpl_a_wen,
  output logic        tpl_a_ren,
  output logic [8:0]  tpl_a_addr,
  output logic [63:0] tpl_a_din,
  input  logic [63:0] tpl_a_dout,

  // phases 4 to 7
  output logic        tpl_b_men,
  output logic        tpl_b_wen,
  output logic        tpl_b_ren,
  output logic [8:0]  tpl_b_addr,
  output logic [63:0] tpl_b_din,
  input  logic [63:0] tpl_b_dout
);

  logic        tpl_read;
  logic        read_a;
  logic        read_b;
  logic        done_stage;
  logic        select_b;
  logic        capture_a_clk;
  logic        capture_b_clk;
  logic [63:0] capture_a;
  logic [63:0] capture_b;

  // macro pins
  assign tpl_read = tpl_read_a | tpl_read_b;
  assign cfg_grant = (cfg_req_a | cfg_req_b) & ~tpl_read;

  assign tpl_a_men = tpl_read_a | cfg_req_a;
  assign tpl_a_wen = ~tpl_read & cfg_req_a & cfg_write;
  assign tpl_a_ren = ~tpl_a_wen;
  assign tpl_a_addr = tpl_read ? tpl_addr : cfg_addr;
  assign tpl_a_din = cfg_wdata;

  assign tpl_b_men = tpl_read_b | cfg_req_b;
  assign tpl_b_wen = ~tpl_read & cfg_req_b & cfg_write;
  assign tpl_b_ren = ~tpl_b_wen;
  assign tpl_b_addr = tpl_read ? tpl_addr : cfg_addr;
  assign tpl_b_din = cfg_wdata;

  // configuration return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      done_stage <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      read_a <= cfg_grant & cfg_req_a & ~cfg_write;
      read_b <= cfg_grant & cfg_req_b & ~cfg_write;
      done_stage <= cfg_grant;
      cfg_done <= done_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (done_stage)
      select_b <= read_b;
  end

  // read data captured at the macro outputs
  psf_clock_gate u_capture_a_gate (
    .clk        (clk),
    .enable     (read_a),
    .test_enable(scan_en),
    .gated_clk  (capture_a_clk)
  );

  psf_clock_gate u_capture_b_gate (
    .clk        (clk),
    .enable     (read_b),
    .test_enable(scan_en),
    .gated_clk  (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    capture_a <= tpl_a_dout;
  end

  always_ff @(posedge capture_b_clk) begin
    capture_b <= tpl_b_dout;
  end

  assign cfg_rdata = select_b ? capture_b : capture_a;

endmodule
