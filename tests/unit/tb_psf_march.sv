// Unit test of the March C- engine on the kit's 512x64 macro model
`timescale 1ps / 1ps

module tb_psf_march;

  localparam int READS = 2 * 5 * 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] mem_dout;
  logic [63:0] dout;
  logic        active;
  logic        done;
  logic        fail;

  int errors = 0;

  always #3906 clk = ~clk;

  psf_sram_512x64 u_mem (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (1'b0),
    .wen      (1'b0),
    .ren      (1'b0),
    .addr     (9'd0),
    .din      (64'd0),
    .dout     (mem_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  psf_march #(
    .ADDR_W(9),
    .DATA_W(64)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .run      (run),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .dout     (dout),
    .active   (active),
    .done     (done),
    .fail     (fail)
  );

  // fault injection
  // The read numbered fault_read (counted from 1) returns one flipped bit.
  int fault_read = 0;
  int reads = 0;
  int data_read = 0;
  logic read_out = 1'b0;

  always @(posedge clk) begin
    read_out <= bist_en && bist_men && bist_ren;
    if (bist_en && bist_men && bist_ren) begin
      reads <= reads + 1;
    end
    if (read_out) begin
      data_read <= reads;
    end
  end

  assign dout = (read_out && reads == fault_read) ? mem_dout ^ 64'h0000_0100_0000_0000 : mem_dout;

  // enable sequence checks
  int cycle = 0;
  logic run_q = 1'b0;
  logic run_qq = 1'b0;
  logic en_q = 1'b0;
  logic men_q = 1'b0;
  logic active_q = 1'b0;
  logic done_q = 1'b0;
  int en_fall = -10;
  int men_fall = -10;
  int en_rise = -10;
  int active_rise = -10;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    run_q <= run;
    run_qq <= run_q;
    en_q <= bist_en;
    men_q <= bist_men;
    active_q <= active;
    done_q <= done;
    if (bist_en != en_q && (bist_men || men_q)) begin
      $display("ERROR: cycle %0d: bist_en changed next to bist_men", cycle);
      errors++;
    end
    if (bist_en && !en_q) begin
      en_rise <= cycle;
      if (!(run_q && run_qq)) begin
        $display("ERROR: cycle %0d: bist_en rose too early after run", cycle);
        errors++;
      end
    end
    if (bist_men && !men_q && !(en_q && cycle == en_rise + 1)) begin
      $display("ERROR: cycle %0d: bist_men did not rise a cycle after bist_en", cycle);
      errors++;
    end
    if (!bist_men && men_q) begin
      men_fall <= cycle;
    end
    if (!bist_en && en_q) begin
      en_fall <= cycle;
      if (men_fall > en_rise && cycle != men_fall + 1) begin
        $display("ERROR: cycle %0d: bist_en fell %0d cycles after bist_men", cycle, cycle - men_fall);
        errors++;
      end
    end
    if (active && !active_q) begin
      active_rise <= cycle;
    end
    if (!active && active_q && en_fall > active_rise && cycle != en_fall + 1) begin
      $display("ERROR: cycle %0d: active fell %0d cycles after bist_en", cycle, cycle - en_fall);
      errors++;
    end
    if (bist_en && !active) begin
      $display("ERROR: cycle %0d: bist_en high while not active", cycle);
      errors++;
    end
    if (done && !done_q && data_read != READS) begin
      $display("ERROR: done rose before the last read data came back");
      errors++;
    end
  end

  task automatic run_test(input string name, input int fault, input bit expect_fail);
    fault_read = fault;
    @(negedge clk);
    reads = 0;
    run = 1'b1;
    wait (done === 1'b1);
    @(negedge clk);
    if (fail !== expect_fail || reads != READS) begin
      $display("ERROR: %s: fail %b after %0d reads", name, fail, reads);
      errors++;
    end else begin
      $display("%s: fail %b after %0d reads", name, fail, reads);
    end
    repeat (5) @(negedge clk);
    if (active || bist_en || bist_men || done !== 1'b1 || fail !== expect_fail) begin
      $display("ERROR: %s: state not held after done", name);
      errors++;
    end
    run = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (done || fail) begin
      $display("ERROR: %s: done or fail not cleared by run", name);
      errors++;
    end
    repeat (5) @(negedge clk);
  endtask

  initial begin
    #100000;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_test("clean", 0, 1'b0);
    run_test("fault at the last read", READS, 1'b1);
    run_test("fault at the first read", 1, 1'b1);
    run_test("fault in the middle", 3000, 1'b1);

    // one word of the array corrupted after it was checked in this element
    fault_read = 0;
    @(negedge clk);
    reads = 0;
    run = 1'b1;
    wait (reads == 700);
    u_mem.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[5][17] = ~u_mem.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[5][17];
    wait (done === 1'b1);
    @(negedge clk);
    if (fail !== 1'b1) begin
      $display("ERROR: corrupted word not found");
      errors++;
    end else begin
      $display("corrupted word: fail %b", fail);
    end
    run = 1'b0;
    repeat (5) @(negedge clk);

    // abort in the middle, with a fault already seen
    fault_read = 10;
    @(negedge clk);
    reads = 0;
    run = 1'b1;
    repeat (2000) @(negedge clk);
    if (!fail || !active) begin
      $display("ERROR: abort: fault not flagged before the abort");
      errors++;
    end
    run = 1'b0;
    repeat (4) @(negedge clk);
    if (active || bist_en || bist_men || done || fail) begin
      $display("ERROR: abort: engine not stopped");
      errors++;
    end

    // abort right after the start
    for (int hold = 1; hold < 6; hold++) begin
      @(negedge clk);
      run = 1'b1;
      repeat (hold) @(negedge clk);
      run = 1'b0;
      repeat (5) @(negedge clk);
      if (active || bist_en || bist_men || done || fail) begin
        $display("ERROR: abort after %0d cycles: engine not stopped", hold);
        errors++;
      end
    end

    run_test("clean after aborts", 0, 1'b0);

    if (errors == 0) begin
      $display("PASS tb_psf_march");
    end else begin
      $display("FAIL tb_psf_march: %0d errors", errors);
    end
    $finish;
  end

endmodule
