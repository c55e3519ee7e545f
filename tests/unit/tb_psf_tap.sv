// Unit test of the test access port
`timescale 1ps / 1ps

module tb_psf_tap;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        mbist_run;
  logic        mbist_done = 1'b0;
  logic [16:0] mbist_fail = '0;

  int errors = 0;

  psf_tap dut (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .mbist_run (mbist_run),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // reference state machine
  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SEL_DR = 2;
  localparam int CAP_DR = 3;
  localparam int SH_DR = 4;
  localparam int EX1_DR = 5;
  localparam int PAU_DR = 6;
  localparam int EX2_DR = 7;
  localparam int UPD_DR = 8;
  localparam int SEL_IR = 9;
  localparam int CAP_IR = 10;
  localparam int SH_IR = 11;
  localparam int EX1_IR = 12;
  localparam int PAU_IR = 13;
  localparam int EX2_IR = 14;
  localparam int UPD_IR = 15;

  int model_state = TLR;
  bit visited [16];

  function automatic int step(input int s, input bit t);
    case (s)
      TLR: return t ? TLR : RTI;
      RTI: return t ? SEL_DR : RTI;
      SEL_DR: return t ? SEL_IR : CAP_DR;
      CAP_DR: return t ? EX1_DR : SH_DR;
      SH_DR: return t ? EX1_DR : SH_DR;
      EX1_DR: return t ? UPD_DR : PAU_DR;
      PAU_DR: return t ? EX2_DR : PAU_DR;
      EX2_DR: return t ? UPD_DR : SH_DR;
      UPD_DR: return t ? SEL_DR : RTI;
      SEL_IR: return t ? TLR : CAP_IR;
      CAP_IR: return t ? EX1_IR : SH_IR;
      SH_IR: return t ? EX1_IR : SH_IR;
      EX1_IR: return t ? UPD_IR : PAU_IR;
      PAU_IR: return t ? EX2_IR : PAU_IR;
      EX2_IR: return t ? UPD_IR : SH_IR;
      default: return t ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      model_state <= TLR;
    end else begin
      model_state <= step(model_state, tms);
    end
  end

  // tdo_en must follow the state on every falling edge
  always @(negedge tck) begin
    #1000;
    visited[model_state] = 1'b1;
    if (trst_n && tdo_en !== (model_state == SH_DR || model_state == SH_IR)) begin
      $display("ERROR: tdo_en %b in state %0d", tdo_en, model_state);
      errors++;
    end
    if (int'(dut.state) != model_state) begin
      $display("ERROR: state %0d, expected %0d", dut.state, model_state);
      errors++;
    end
  end

  // tdo may only change on the falling edge
  always @(tdo or tdo_en) begin
    if (trst_n && tck) begin
      $display("ERROR: tdo changed while tck high");
      errors++;
    end
  end

  // one tck cycle: inputs set after the falling edge, tdo sampled at the rising edge
  task automatic clock(input bit t, input bit d, output bit sampled);
    tms = t;
    tdi = d;
    #40000;
    tck = 1'b1;
    sampled = tdo;
    #50000;
    tck = 1'b0;
    #10000;
  endtask

  task automatic move(input string path);
    bit unused;
    foreach (path[i]) begin
      clock(path[i] == "1", 1'b0, unused);
    end
  endtask

  // shift from Shift-IR or Shift-DR, leaving on the last bit to Exit1
  task automatic shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit sampled;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    move("1100");
    shift(4, {60'd0, code}, out);
    captured = out[3:0];
    move("10");
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    move("100");
    shift(length, data_in, data_out);
    move("10");
  endtask

  logic [63:0] out;
  logic [3:0]  captured;

  initial begin
    #150000;

    // from reset straight to Shift-IR at the first edge
    trst_n = 1'b1;
    #20000;
    move("01100");
    shift(4, 64'h1, out);
    if (out[3:0] != 4'b0001) begin
      $display("ERROR: IR captured %b", out[3:0]);
      errors++;
    end
    move("10");

    // IDCODE
    scan_dr(32, 64'h0, out);
    if (out[31:0] != 32'h1505_3001) begin
      $display("ERROR: IDCODE %h", out[31:0]);
      errors++;
    end

    // IDCODE after trst_n without loading the IR
    move("0");
    trst_n = 1'b0;
    #30000;
    trst_n = 1'b1;
    move("0");
    scan_dr(32, 64'h0, out);
    if (out[31:0] != 32'h1505_3001) begin
      $display("ERROR: IDCODE after trst_n %h", out[31:0]);
      errors++;
    end

    // BYPASS, the standard code and an unused one
    load_ir(4'b1111, captured);
    if (captured != 4'b0001) begin
      $display("ERROR: IR captured %b", captured);
      errors++;
    end
    scan_dr(16, 64'hb5a3, out);
    if (out[15:0] != 16'h6b46) begin
      $display("ERROR: BYPASS gave %h", out[15:0]);
      errors++;
    end
    load_ir(4'b0101, captured);
    scan_dr(8, 64'h81, out);
    if (out[7:0] != 8'h02) begin
      $display("ERROR: unused code gave %h", out[7:0]);
      errors++;
    end

    // MBIST_CTRL
    load_ir(4'b1000, captured);
    scan_dr(1, 64'h1, out);
    if (!mbist_run || out[0] != 1'b0) begin
      $display("ERROR: RUN not set");
      errors++;
    end
    scan_dr(1, 64'h1, out);
    if (out[0] != 1'b1) begin
      $display("ERROR: RUN not read back");
      errors++;
    end

    // MBIST_STATUS, fail bits only with done
    mbist_fail = 17'h1_2345;
    load_ir(4'b1001, captured);
    scan_dr(18, 64'h0, out);
    if (out[17:0] != 18'd0) begin
      $display("ERROR: status without done %h", out[17:0]);
      errors++;
    end
    mbist_done = 1'b1;
    scan_dr(18, 64'h0, out);
    if (out[17:0] != {17'h1_2345, 1'b1}) begin
      $display("ERROR: status with done %h", out[17:0]);
      errors++;
    end

    // pause states, then Test-Logic-Reset by TMS
    move("100");
    move("0101");
    move("01");
    move("10");
    move("1100");
    move("0101");
    move("01");
    move("1");
    move("11111");
    if (mbist_run || dut.instruction != 4'b0001) begin
      $display("ERROR: Test-Logic-Reset did not clear RUN and the IR");
      errors++;
    end

    // RUN cleared by trst_n
    load_ir(4'b1000, captured);
    scan_dr(1, 64'h1, out);
    trst_n = 1'b0;
    #10000;
    if (mbist_run || tdo_en) begin
      $display("ERROR: trst_n did not clear RUN");
      errors++;
    end
    trst_n = 1'b1;
    move("0");

    for (int i = 0; i < 16; i++) begin
      if (!visited[i]) begin
        $display("ERROR: state %0d never visited", i);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_psf_tap");
    end else begin
      $display("FAIL tb_psf_tap: %0d errors", errors);
    end
    $finish;
  end

endmodule
