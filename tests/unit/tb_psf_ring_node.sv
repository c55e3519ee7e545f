// Unit test of the configuration ring node
`timescale 1ps / 1ps

module tb_psf_ring_node;

  import psf_pkg::*;

  localparam logic [2:0] SELF = 3'd2;
  localparam logic [2:0] OTHER = 3'd5;
  localparam int MAX_LOG = 4096;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        cmd_valid;
  logic [2:0]  cmd_op;
  logic [15:0] cmd_addr;
  logic [63:0] cmd_wdata;
  logic        cmd_done;
  logic [63:0] cmd_rdata;

  int errors = 0;

  always #20000 ring_clk = ~ring_clk;
  always #3906 clk = ~clk;

  psf_ring_node dut (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .node_id       (SELF),
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata)
  );

  // core model
  // Answers after core_delay cycles and logs every write it performs.
  int          core_delay = 3;
  int          count = 0;
  logic        busy = 1'b0;
  logic [2:0]  seen_op;
  logic [15:0] seen_addr;
  logic [63:0] seen_data;
  logic [15:0] log_addr [MAX_LOG];
  logic [63:0] log_data [MAX_LOG];
  int          log_count = 0;
  int          read_count = 0;

  function automatic logic [63:0] read_value(input logic [15:0] address);
    return {address, ~address, 16'h5a5a, address ^ 16'h0f0f};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      if (cmd_valid && busy && (cmd_op != seen_op || cmd_addr != seen_addr || cmd_wdata != seen_data)) begin
        $display("ERROR: command changed while valid");
        errors++;
      end
      if (cmd_valid && !busy && !cmd_done) begin
        busy <= 1'b1;
        count <= core_delay;
        seen_op <= cmd_op;
        seen_addr <= cmd_addr;
        seen_data <= cmd_wdata;
      end else if (busy) begin
        if (count == 0) begin
          busy <= 1'b0;
          cmd_done <= 1'b1;
          cmd_rdata <= read_value(cmd_addr);
          if (cmd_op == OP_REG_WRITE || cmd_op == OP_MEM_WRITE) begin
            log_addr[log_count] <= cmd_addr;
            log_data[log_count] <= cmd_wdata;
            log_count <= log_count + 1;
          end else begin
            read_count <= read_count + 1;
          end
        end else begin
          count <= count - 1;
        end
      end
    end
  end

  // ring monitor
  bit check_latency = 1'b1;
  int ring_cycle = 0;
  int last_in_header = -1;
  logic [7:0] out_frame [11];
  int out_index = 0;
  int out_frames = 0;
  logic prev_in_valid = 1'b0;
  logic prev_out_valid = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid && !prev_in_valid) begin
      last_in_header <= ring_cycle;
    end
    prev_in_valid <= ring_in_valid;
    prev_out_valid <= ring_out_valid;
    if (ring_out_valid) begin
      if (!prev_out_valid) begin
        out_index <= 1;
        out_frame[0] <= ring_out;
        if (check_latency && ring_cycle != last_in_header + 1) begin
          $display("ERROR: frame took %0d cycles through the node", ring_cycle - last_in_header);
          errors++;
        end
      end else if (out_index < 11) begin
        out_frame[out_index] <= ring_out;
        out_index <= out_index + 1;
        if (out_index == 10) begin
          out_frames <= out_frames + 1;
        end
      end
    end
  end

  // host
  logic [7:0] sent [11];
  int first_log;

  task automatic send_frame(input logic [2:0] node, input logic [2:0] op, input logic [15:0] address, input logic [63:0] data);
    sent[0] = {node, op, 2'b00};
    sent[1] = address[7:0];
    sent[2] = address[15:8];
    for (int i = 0; i < 8; i++) begin
      sent[3 + i] = data[8 * i +: 8];
    end
    for (int i = 0; i < 11; i++) begin
      @(posedge ring_clk);
      #1000;
      ring_in = sent[i];
      ring_in_valid = 1'b1;
    end
    @(posedge ring_clk);
    #1000;
    ring_in_valid = 1'b0;
    ring_in = '0;
    repeat (2) @(posedge ring_clk);
    #1000;
  endtask

  task automatic expect_frame(input string name, input logic [1:0] status, input logic replaced, input logic [63:0] data);
    logic [7:0] want;
    for (int i = 0; i < 11; i++) begin
      want = sent[i];
      if (i == 0) begin
        want[1:0] = status;
      end
      if (replaced && i >= 3) begin
        want = data[8 * (i - 3) +: 8];
      end
      if (out_frame[i] !== want) begin
        $display("ERROR: %s byte %0d is %h, expected %h", name, i, out_frame[i], want);
        errors++;
      end
    end
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #1000;
  endtask

  function automatic int count_writes(input logic [15:0] address, input logic [63:0] data);
    int n = 0;
    for (int i = 0; i < log_count; i++) begin
      if (log_addr[i] == address && log_data[i] == data) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic check_writes(input string name, input int expected);
    if (log_count != expected) begin
      $display("ERROR: %s: %0d writes logged, expected %0d", name, log_count, expected);
      errors++;
    end
  endtask

  // reset sweep
  // Every logged write must be a pair that was sent. The earlier pair must be
  // written exactly once, the pair hit by the reset at most twice.
  task automatic reset_sweep(input bit ring_side);
    logic [15:0] address;
    logic [63:0] data;
    int offset;
    int first_log;
    int hit;
    int cancelled = 0;
    int repeated = 0;
    for (offset = 0; offset < 260; offset += 1) begin
      first_log = log_count;
      core_delay = offset % 7;
      address = {ring_side, 15'h0100 + 15'(offset)};
      data = {32'hc0de0000 | 32'(offset), ring_side, 31'h12345678 ^ 31'(offset)};
      fork
        send_frame(SELF, OP_REG_WRITE, address, data);
        begin
          repeat (offset) @(posedge clk);
          #500;
          if (ring_side) begin
            ring_rst_n = 1'b0;
          end else begin
            rst_n = 1'b0;
          end
          #500000;
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_ring(40);
      for (int i = first_log; i < log_count; i++) begin
        if (log_addr[i] != address || log_data[i] != data) begin
          $display("ERROR: offset %0d: write %h <= %h was never sent", offset, log_addr[i], log_data[i]);
          errors++;
        end
      end
      hit = count_writes(address, data);
      if (hit == 0) begin
        cancelled++;
      end
      if (hit > 1) begin
        repeated++;
      end
      if (hit > 2) begin
        $display("ERROR: offset %0d: write done %0d times", offset, hit);
        errors++;
      end

      // the node must work normally afterwards
      first_log = log_count;
      send_frame(SELF, OP_REG_WRITE, address ^ 16'h4000, ~data);
      wait_ring(32);
      if (out_frame[0][1] || log_count != first_log + 1 || count_writes(address ^ 16'h4000, ~data) != 1) begin
        $display("ERROR: offset %0d: write after the reset failed (header %h, %0d writes)", offset, out_frame[0], log_count - first_log);
        errors++;
      end
    end
    $display("%s reset sweep: %0d offsets, %0d cancelled, %0d repeated", ring_side ? "ring" : "core", offset, cancelled, repeated);
  endtask

  initial begin
    #200000;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(8);

    // frames for another node and NOP pass unchanged
    send_frame(OTHER, OP_REG_WRITE, 16'h0010, 64'h0123_4567_89ab_cdef);
    wait_ring(2);
    expect_frame("other node", 2'b00, 1'b0, '0);
    send_frame(SELF, OP_NOP, 16'h0010, 64'h0123_4567_89ab_cdef);
    wait_ring(2);
    expect_frame("nop", 2'b00, 1'b0, '0);
    send_frame(OTHER, OP_COLLECT, 16'h0000, 64'h0);
    wait_ring(2);
    expect_frame("other collect", 2'b00, 1'b0, '0);
    check_writes("other node", 0);

    // write
    send_frame(SELF, OP_REG_WRITE, 16'h0010, 64'hfeed_beef_0000_0001);
    wait_ring(30);
    expect_frame("write", 2'b00, 1'b0, '0);
    check_writes("write", 1);
    if (count_writes(16'h0010, 64'hfeed_beef_0000_0001) != 1) begin
      $display("ERROR: write not seen by the core");
      errors++;
    end

    // read and collect
    send_frame(SELF, OP_COLLECT, 16'h0000, 64'h0);
    wait_ring(2);
    expect_frame("early collect", 2'b00, 1'b0, '0);
    wait_ring(30);
    send_frame(SELF, OP_MEM_READ, 16'h0c21, 64'h0);
    wait_ring(30);
    expect_frame("read", 2'b00, 1'b0, '0);
    send_frame(SELF, OP_COLLECT, 16'h0000, 64'h0);
    wait_ring(2);
    expect_frame("collect", 2'b01, 1'b1, read_value(16'h0c21));
    send_frame(SELF, OP_COLLECT, 16'h0000, 64'h0);
    wait_ring(2);
    expect_frame("second collect", 2'b00, 1'b0, '0);

    // a write between a read and its collect keeps the read data
    send_frame(SELF, OP_REG_READ, 16'h0031, 64'h0);
    wait_ring(30);
    send_frame(SELF, OP_REG_WRITE, 16'h0032, 64'h3232);
    wait_ring(30);
    send_frame(SELF, OP_COLLECT, 16'h0000, 64'h0);
    wait_ring(2);
    expect_frame("collect after write", 2'b01, 1'b1, read_value(16'h0031));
    check_writes("read then write", 2);

    // refused while the core is busy
    core_delay = 400;
    send_frame(SELF, OP_MEM_WRITE, 16'h0200, 64'h2222);
    wait_ring(30);
    send_frame(SELF, OP_MEM_WRITE, 16'h0201, 64'h3333);
    wait_ring(2);
    expect_frame("busy", 2'b10, 1'b0, '0);
    send_frame(SELF, OP_MEM_READ, 16'h0201, 64'h0);
    wait_ring(2);
    expect_frame("busy read", 2'b10, 1'b0, '0);
    send_frame(OTHER, OP_MEM_WRITE, 16'h0201, 64'h3333);
    wait_ring(2);
    expect_frame("busy, other node", 2'b00, 1'b0, '0);
    wait_ring(100);
    core_delay = 3;
    send_frame(SELF, OP_MEM_WRITE, 16'h0201, 64'h3333);
    wait_ring(30);
    expect_frame("after busy", 2'b00, 1'b0, '0);
    if (count_writes(16'h0200, 64'h2222) != 1 || count_writes(16'h0201, 64'h3333) != 1) begin
      $display("ERROR: busy sequence wrote the wrong words");
      errors++;
    end

    // refused while the core is in reset
    rst_n = 1'b0;
    wait_ring(4);
    send_frame(SELF, OP_REG_WRITE, 16'h0300, 64'h4444);
    wait_ring(2);
    expect_frame("core reset", 2'b10, 1'b0, '0);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(4);
    send_frame(SELF, OP_REG_WRITE, 16'h0300, 64'h4444);
    wait_ring(30);
    expect_frame("after core reset", 2'b00, 1'b0, '0);
    if (count_writes(16'h0300, 64'h4444) != 1) begin
      $display("ERROR: write after core reset not done once");
      errors++;
    end

    // ring reset during a long access: the access ends with its own words
    core_delay = 300;
    send_frame(SELF, OP_MEM_WRITE, 16'h0400, 64'h5555);
    wait_ring(10);
    ring_rst_n = 1'b0;
    #500000;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring(3);
    send_frame(SELF, OP_MEM_WRITE, 16'h0401, 64'h6666);
    wait_ring(2);
    expect_frame("ring reset, long access", 2'b10, 1'b0, '0);
    wait_ring(60);
    core_delay = 3;
    send_frame(SELF, OP_MEM_WRITE, 16'h0401, 64'h6666);
    wait_ring(30);
    if (count_writes(16'h0400, 64'h5555) != 1 || count_writes(16'h0401, 64'h6666) != 1) begin
      $display("ERROR: ring reset during a long access wrote the wrong words");
      errors++;
    end

    // ring reset released inside a frame whose data bytes look like headers
    check_latency = 1'b0;
    first_log = log_count;
    fork
      send_frame(OTHER, OP_REG_WRITE, 16'h4444, {8{8'h44}});
      begin
        ring_rst_n = 1'b0;
        wait_ring(4);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring(30);
    check_writes("reset inside a frame", first_log);

    // resets in every cycle of a write handshake
    reset_sweep(1'b1);
    reset_sweep(1'b0);

    $display("frames out %0d, writes %0d, reads %0d", out_frames, log_count, read_count);
    if (errors == 0) begin
      $display("PASS tb_psf_ring_node");
    end else begin
      $display("FAIL tb_psf_ring_node: %0d errors", errors);
    end
    $finish;
  end

endmodule
