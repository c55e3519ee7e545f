// Unit test of the four-word result FIFO

module tb_psf_out_fifo;

  localparam int PERIOD = 7812;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        quiet = 1'b0;
  logic        push = 1'b0;
  logic [63:0] push_data = '0;
  logic        push_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;

  psf_out_fifo dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .quiet     (quiet),
    .push      (push),
    .push_data (push_data),
    .push_ready(push_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [63:0] expected [$];
  int          errors = 0;
  int          pushed = 0;
  int          popped = 0;
  int          most_held = 0;
  int          push_percent = 50;
  int          pop_percent = 50;

  // one cycle, inputs driven on the falling edge
  task automatic step_cycle();
    bit take;
    bit pop;

    #(PERIOD / 8);
    take = push & push_ready;
    pop = out_valid & out_ready;

    if (!push_ready && expected.size() < 4) begin
      $display("ERROR push refused with %0d words held", expected.size());
      errors++;
    end
    if (out_valid != (expected.size() != 0)) begin
      $display("ERROR out_valid %b with %0d words held", out_valid, expected.size());
      errors++;
    end

    if (pop) begin
      if (expected.size() == 0 || out_data !== expected[0]) begin
        $display("ERROR popped %h", out_data);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
      popped++;
    end

    @(posedge clk);
    if (take) begin
      expected.push_back(push_data);
      pushed++;
    end
    if (expected.size() > most_held)
      most_held = expected.size();
    if (expected.size() > 4) begin
      $display("ERROR %0d words held", expected.size());
      errors++;
    end

    @(negedge clk);
    if (take || !push) begin
      push = ($urandom_range(1, 100) <= push_percent);
      push_data = {$urandom, $urandom};
    end
    out_ready = ($urandom_range(1, 100) <= pop_percent);
  endtask

  initial begin
    repeat (3)
      @(negedge clk);
    if (out_valid) begin
      $display("ERROR out_valid high in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    // mixed rates, then full, then streaming
    repeat (2000)
      step_cycle();
    push_percent = 100;
    pop_percent = 0;
    repeat (20)
      step_cycle();
    if (expected.size() != 4 || push_ready) begin
      $display("ERROR full FIFO holds %0d words, push_ready %b", expected.size(), push_ready);
      errors++;
    end
    pop_percent = 100;
    repeat (200)
      step_cycle();
    pop_percent = 70;
    repeat (2000)
      step_cycle();

    // quiet empties it
    push_percent = 100;
    pop_percent = 0;
    repeat (10)
      step_cycle();
    quiet = 1'b1;
    push = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expected.delete();
    if (out_valid) begin
      $display("ERROR out_valid high under quiet");
      errors++;
    end
    quiet = 1'b0;
    push_percent = 50;
    pop_percent = 50;
    repeat (500)
      step_cycle();
    push_percent = 0;
    pop_percent = 100;
    repeat (20)
      step_cycle();

    $display("pushed %0d, popped %0d, at most %0d held", pushed, popped, most_held);
    if (expected.size() != 0) begin
      $display("ERROR %0d words left", expected.size());
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_psf_out_fifo");
    else
      $display("FAIL tb_psf_out_fifo: %0d errors", errors);
    $finish;
  end

endmodule
