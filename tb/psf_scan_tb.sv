// Scan shift through every chain of the laid-out partition or top
module psf_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import psf_pkg::*;

  parameter bit TOP_LEVEL = 1'b1;

  localparam int CHAINS = TOP_LEVEL ? ALL_SCAN_CHAINS : PART_SCAN_CHAINS;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECK_CYCLES = 256;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 10.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // chain file from the netlist
  int    length [CHAINS];
  bit    invert [CHAINS];
  string clock_name [CHAINS];
  bit    listed [CHAINS];

  // shifted data, one word a cycle
  logic [CHAINS-1:0] sent [$];
  int errors [CHAINS];
  int first_bad [CHAINS];
  int checked [CHAINS];

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Shift mode with every reset pin released, so that test_mode hands the pins to the flops.
  if (TOP_LEVEL) begin : g_top
    logic [63:0] zero_data = '0;

    psf_top dut (
      .clk           (clk),
      .rst_n         (1'b1),
      .scan_en       (1'b1),
      .test_mode     (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .dig0_data     (zero_data),
      .dig0_valid    (1'b0),
      .dig0_ready    (),
      .dig1_data     (zero_data),
      .dig1_valid    (1'b0),
      .dig1_ready    (),
      .dig2_data     (zero_data),
      .dig2_valid    (1'b0),
      .dig2_ready    (),
      .dig3_data     (zero_data),
      .dig3_valid    (1'b0),
      .dig3_ready    (),
      .res_data      (),
      .res_valid     (),
      .res_ready     (1'b0),
      .ring_clk      (ring_clk),
      .ring_rst_n    (1'b1),
      .ring_in       (8'h00),
      .ring_in_valid (1'b0),
      .ring_out      (),
      .ring_out_valid(),
      .tck           (1'b0),
      .trst_n        (1'b1),
      .tms           (1'b1),
      .tdi           (1'b0),
      .tdo           (),
      .tdo_en        ()
    );
  end else begin : g_part
    psf_part dut (
      .clk           (clk),
      .rst_n         (1'b1),
      .ring_clk      (ring_clk),
      .ring_rst_n    (1'b1),
      .test_mode     (1'b1),
      .scan_en       (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .part_id       (2'd0),
      .in_data       (64'h0),
      .in_valid      (1'b0),
      .in_ready      (),
      .out_data      (),
      .out_valid     (),
      .out_ready     (1'b0),
      .ring_in       (8'h00),
      .ring_in_valid (1'b0),
      .ring_out      (),
      .ring_out_valid(),
      .bist_run      (1'b0),
      .bist_done     (),
      .bist_fail     ()
    );
  end

  function automatic int read_chains(string file);
    int fd;
    int index;
    int chain_length;
    int chain_invert;
    string chain_clock;
    int problems;
    problems = 0;
    foreach (listed[c])
      listed[c] = 1'b0;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $display("- cannot open chain file %s", file);
      return 1;
    end
    while ($fscanf(fd, "chain %d length %d invert %d clock %s\n", index, chain_length, chain_invert,
                   chain_clock) == 4) begin
      if (index < 0 || index >= CHAINS || listed[index] || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("- chain file: bad entry for chain %0d, length %0d", index, chain_length);
        problems++;
        continue;
      end
      listed[index] = 1'b1;
      length[index] = chain_length;
      invert[index] = chain_invert != 0;
      clock_name[index] = chain_clock;
    end
    $fclose(fd);
    foreach (listed[c])
      if (!listed[c]) begin
        $display("- chain file: chain %0d missing", c);
        problems++;
      end
    return problems;
  endfunction

  initial begin
    string file;
    int seed;
    int cycles;
    int longest;
    int flops;
    int bad_chains;
    int shown;
    string level;
    string polarity;
    logic [CHAINS-1:0] word;

    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $error("SCAN FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (read_chains(file) != 0) begin
      $display("SCAN FAIL: chain file %s does not describe %0d chains", file, CHAINS);
      $error("SCAN FAIL");
      $finish;
    end
    void'($urandom(seed));

    // Shifting drives the macros' enables at random, so their models' protocol checks are off.
    $assertoff;

    longest = 0;
    flops = 0;
    foreach (length[c]) begin
      longest = length[c] > longest ? length[c] : longest;
      flops += length[c];
      errors[c] = 0;
      checked[c] = 0;
      first_bad[c] = -1;
    end
    cycles = longest + CHECK_CYCLES;

    // Each chain must give back what went in exactly its length earlier, in its polarity.
    @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++)
        if (n >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (sent[n - length[c]][c] ^ invert[c])) begin
            errors[c]++;
            if (first_bad[c] < 0)
              first_bad[c] = n;
          end
        end
      for (int c = 0; c < CHAINS; c++)
        word[c] = 1'($urandom);
      scan_in = word;
      sent.push_back(word);
      @(negedge clk);
    end
    $asserton;

    bad_chains = 0;
    shown = 0;
    for (int c = 0; c < CHAINS; c++)
      if (errors[c] > 0) begin
        bad_chains++;
        polarity = invert[c] ? "inverting" : "not inverting";
        if (shown++ < 10)
          $display("- chain %0d (%s, %0d flops, %s): %0d of %0d cycles wrong, first at shift cycle %0d",
                   c, clock_name[c], length[c], polarity, errors[c], checked[c], first_bad[c]);
      end
    level = TOP_LEVEL ? "psf_top" : "psf_part";
    if (bad_chains == 0)
      $display("SCAN PASS: %s, %0d chains, %0d flops, longest %0d, %0d shift cycles", level, CHAINS, flops,
               longest, cycles);
    else begin
      $display("SCAN FAIL: %s, %0d of %0d chains do not shift as traced", level, bad_chains, CHAINS);
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
