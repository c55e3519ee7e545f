// Unit test of the result merger and the result buffer FIFO
`timescale 1ps / 1ps

module tb_psf_rbuf_fifo;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             flush = 1'b0;
  logic [3:0][63:0] part_data;
  logic [3:0]       part_valid = '0;
  logic [3:0]       part_ready;
  logic [63:0]      merged_data;
  logic             merged_valid;
  logic             merged_ready;
  logic [63:0]      res_data;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [9:0]       level;
  logic [63:0]      mem_dout;

  int errors = 0;

  always #3906 clk = ~clk;

  psf_merger u_merger (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .in_data  (part_data),
    .in_valid (part_valid),
    .in_ready (part_ready),
    .out_data (merged_data),
    .out_valid(merged_valid),
    .out_ready(merged_ready)
  );

  psf_rbuf_fifo dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .in_data  (merged_data),
    .in_valid (merged_valid),
    .in_ready (merged_ready),
    .res_data (res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .level    (level),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr(9'd0),
    .bist_din (64'd0),
    .mem_dout (mem_dout)
  );

  // sources: partition K sends {K, sequence number} until limit[K]
  int sent [4];
  int limit [4];
  int received [4];
  int delivered = 0;

  for (genvar part = 0; part < 4; part++) begin : g_source
    assign part_data[part] = {2'(part), 30'd0, 32'(sent[part])};

    always @(posedge clk) begin
      if (part_valid[part] && part_ready[part]) begin
        sent[part] <= sent[part] + 1;
        part_valid[part] <= (sent[part] + 1 < limit[part]);
      end else begin
        part_valid[part] <= (sent[part] < limit[part]) && rst_n && !flush;
      end
    end
  end

  // result checker: order kept within a partition
  int cycle = 0;
  int bubbles = 0;
  int writes = 0;
  bit counting = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && res_valid) begin
      $display("ERROR: res_valid in reset");
      errors++;
    end
    if (flush && res_valid) begin
      $display("ERROR: res_valid under flush");
      errors++;
    end
    if (res_valid && res_ready) begin
      if (res_data[31:0] != 32'(received[res_data[63:62]])) begin
        $display("ERROR: partition %0d word %0d out of order (expected %0d)", res_data[63:62], res_data[31:0], received[res_data[63:62]]);
        errors++;
      end
      received[res_data[63:62]] <= received[res_data[63:62]] + 1;
      delivered <= delivered + 1;
    end
    if (counting) begin
      if (!res_valid) begin
        bubbles <= bubbles + 1;
      end
      if (dut.mem_men && dut.mem_wen) begin
        writes <= writes + 1;
      end
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic set_limits(input int each);
    for (int part = 0; part < 4; part++) begin
      limit[part] = sent[part] + each;
    end
  endtask

  function automatic int total_sent();
    return sent[0] + sent[1] + sent[2] + sent[3];
  endfunction

  int start;
  int start_delivered;

  initial begin
    for (int part = 0; part < 4; part++) begin
      sent[part] = 0;
      limit[part] = 0;
      received[part] = 0;
    end
    wait_cycles(4);
    if (part_ready != 4'b0000 || res_valid) begin
      $display("ERROR: ready or valid in reset");
      errors++;
    end
    rst_n = 1'b1;
    wait_cycles(4);

    // four simultaneous results
    res_ready = 1'b1;
    set_limits(1);
    wait_cycles(30);
    if (delivered != 4 || level != 0) begin
      $display("ERROR: %0d of 4 simultaneous results delivered, level %0d", delivered, level);
      errors++;
    end
    set_limits(5);
    wait_cycles(60);
    if (delivered != 24) begin
      $display("ERROR: %0d of 24 results delivered", delivered);
      errors++;
    end

    // long stall until the whole path is full
    res_ready = 1'b0;
    set_limits(150);
    wait_cycles(1500);
    if (level != 517 || merged_ready || part_ready != 4'b0000) begin
      $display("ERROR: full path: level %0d, ready %b %b", level, merged_ready, part_ready);
      errors++;
    end
    $display("full path: level %0d, %0d words sent", level, total_sent() - delivered);

    // drain: one word a cycle and one gap for each write
    @(negedge clk);
    res_ready = 1'b1;
    start = cycle;
    start_delivered = delivered;
    wait (res_valid && res_ready);
    @(negedge clk);
    counting = 1'b1;
    wait (level == 0);
    counting = 1'b0;
    $display("drain: %0d words in %0d cycles, %0d gaps, %0d writes", delivered - start_delivered, cycle - start, bubbles, writes);
    if (bubbles != writes) begin
      $display("ERROR: %0d gaps for %0d writes", bubbles, writes);
      errors++;
    end
    if (delivered != total_sent()) begin
      $display("ERROR: %0d delivered, %0d sent", delivered, total_sent());
      errors++;
    end

    // stop and go on the result port
    set_limits(40);
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      res_ready = ((i % 7) < 4);
    end
    res_ready = 1'b1;
    wait_cycles(40);
    if (delivered != total_sent()) begin
      $display("ERROR: stop and go: %0d delivered, %0d sent", delivered, total_sent());
      errors++;
    end

    // flush drops everything in the path
    res_ready = 1'b0;
    set_limits(30);
    wait_cycles(100);
    flush = 1'b1;
    wait_cycles(3);
    if (res_valid || level != 0 || merged_ready || part_ready != 4'b0000) begin
      $display("ERROR: flush left valid %b, level %0d", res_valid, level);
      errors++;
    end
    wait_cycles(10);
    for (int part = 0; part < 4; part++) begin
      received[part] = sent[part];
    end
    delivered = total_sent();
    flush = 1'b0;
    res_ready = 1'b1;
    set_limits(10);
    wait_cycles(100);
    if (delivered != total_sent() || level != 0) begin
      $display("ERROR: after flush: %0d delivered, %0d sent", delivered, total_sent());
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_psf_rbuf_fifo");
    end else begin
      $display("FAIL tb_psf_rbuf_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
