// Four-state reset check: after the resets no control output of psf_top is unknown
module psf_xcheck_tb;
  import psf_pkg::*;

  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic [ALL_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;
  logic [63:0] dig_data [4];
  logic [3:0] dig_valid = '0;
  logic [3:0] dig_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic tdo;
  logic tdo_en;
  int errors = 0;
  bit skip_reset;

  always #3.90625 clk = ~clk;
  always #20 ring_clk = ~ring_clk;
  always #50 tck = ~tck;

  psf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dig0_data     (dig_data[0]),
    .dig0_valid    (dig_valid[0]),
    .dig0_ready    (dig_ready[0]),
    .dig1_data     (dig_data[1]),
    .dig1_valid    (dig_valid[1]),
    .dig1_ready    (dig_ready[1]),
    .dig2_data     (dig_data[2]),
    .dig2_valid    (dig_valid[2]),
    .dig2_ready    (dig_ready[2]),
    .dig3_data     (dig_data[3]),
    .dig3_valid    (dig_valid[3]),
    .dig3_ready    (dig_ready[3]),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (8'h00),
    .ring_in_valid (1'b0),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en)
  );

  // control outputs after reset
  task automatic check_outputs();
    if ($isunknown({dig_ready, res_valid, ring_out_valid, tdo_en})) begin
      errors++;
      if (errors <= 5)
        $display("%0t ns  unknown control output: dig_ready %b res_valid %b ring_out_valid %b tdo_en %b",
                 $time, dig_ready, res_valid, ring_out_valid, tdo_en);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    for (int k = 0; k < 4; k++)
      dig_data[k] = '0;

    // every reset at its minimum length
    #10;
    if (!skip_reset) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      trst_n = 1'b0;
    end
    #400;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    // settle through the synchronizers, then watch
    repeat (10) @(posedge ring_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end

    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
