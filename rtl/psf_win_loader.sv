// Window loader. When its back half is free it pops the oldest window and reads the
// four words in four cycles, which are the only cycles it owns the buffer port. The
// words pass through a register at the macro outputs into the back half, the peak
// sample is found in two register stages once the last word is in, and the complete
// window moves to the front half that the engine sees as soon as that one is free.
module psf_win_loader
  import psf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         quiet,

  // queue
  input  logic [6:0]   queue_head,
  input  logic [7:0]   queue_count,
  output logic         load_pop,
  output logic         load_read,
  output logic [8:0]   load_addr,

  // buffer read data
  input  logic [63:0]  wbuf_dout,

  // engine
  output logic         win_valid,
  input  logic         win_ready,
  output logic [3:0]   win_pad,
  output logic [15:0]  win_ts,
  output logic [191:0] win_samples,
  output logic [11:0]  win_peak
);

  logic                read_busy;
  logic [1:0]          read_word;
  logic [6:0]          window;
  logic                port_valid;
  logic [1:0]          port_word;
  logic                data_valid;
  logic [1:0]          data_word;
  logic                capture_valid;
  logic [1:0]          capture_word;
  logic                back_complete;
  logic                group_ready;
  logic                back_busy;
  logic                back_full;
  logic                copy;
  logic                capture_clk;
  logic [63:0]         capture;
  logic [3:0]          segment_clk;
  logic [19:0]         back_header;
  logic [63:0]         back_word1;
  logic [63:0]         back_word2;
  logic [63:0]         back_word3;
  logic [191:0]        back_samples;
  logic signed [11:0]  sample [POINTS];
  logic signed [11:0]  group_max [4];
  logic signed [11:0]  back_peak;
  logic                front_clk;

  // All six compares run side by side and the winner is picked with a one-hot
  // select, so a stage costs one compare instead of two in a row.
  function automatic logic signed [11:0] largest(input logic signed [11:0] a,
                                                  input logic signed [11:0] b,
                                                  input logic signed [11:0] c,
                                                  input logic signed [11:0] d);
    logic [3:0] wins;
    wins[0] = (a >= b) && (a >= c) && (a >= d);
    wins[1] = (b > a) && (b >= c) && (b >= d);
    wins[2] = (c > a) && (c > b) && (c >= d);
    wins[3] = (d > a) && (d > b) && (d > c);
    return ({12{wins[0]}} & a) | ({12{wins[1]}} & b) | ({12{wins[2]}} & c) | ({12{wins[3]}} & d);
  endfunction

  // pop and read requests
  assign load_pop = ~back_busy & (queue_count != 8'd0) & ~quiet;
  assign load_read = read_busy;
  assign load_addr = {window, read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_word <= 2'd0;
    end else if (quiet) begin
      read_busy <= 1'b0;
      read_word <= 2'd0;
    end else begin
      if (load_pop)
        read_busy <= 1'b1;
      else if (read_word == 2'd3)
        read_busy <= 1'b0;

      if (read_busy)
        read_word <= read_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pop)
      window <= queue_head;
  end

  // read pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
      back_complete <= 1'b0;
      group_ready <= 1'b0;
    end else if (quiet) begin
      port_valid <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
      back_complete <= 1'b0;
      group_ready <= 1'b0;
    end else begin
      port_valid <= read_busy;
      data_valid <= port_valid;
      capture_valid <= data_valid;
      back_complete <= capture_valid & (capture_word == 2'd3);
      group_ready <= back_complete;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= read_word;
    data_word <= port_word;
    capture_word <= data_word;
  end

  // capture at the macro outputs
  psf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (data_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= wbuf_dout;
  end

  // back half, one bank per word
  for (genvar w = 0; w < BEATS; w++) begin : g_segment
    psf_clock_gate u_segment_gate (
      .clk        (clk),
      .enable     (capture_valid && capture_word == w),
      .test_enable(scan_en),
      .gated_clk  (segment_clk[w])
    );
  end

  always_ff @(posedge segment_clk[0]) begin
    back_header <= capture[19:0];
  end

  always_ff @(posedge segment_clk[1]) begin
    back_word1 <= capture;
  end

  always_ff @(posedge segment_clk[2]) begin
    back_word2 <= capture;
  end

  always_ff @(posedge segment_clk[3]) begin
    back_word3 <= capture;
  end

  assign back_samples = {back_word3, back_word2, back_word1};

  // peak in two stages
  for (genvar k = 0; k < POINTS; k++) begin : g_sample
    assign sample[k] = back_samples[SAMPLE_W*k +: SAMPLE_W];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_max[g] <= largest(sample[4*g], sample[4*g+1], sample[4*g+2], sample[4*g+3]);
    end

    back_peak <= largest(group_max[0], group_max[1], group_max[2], group_max[3]);
  end

  // half states
  assign copy = back_full & (~win_valid | win_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_busy <= 1'b0;
      back_full <= 1'b0;
      win_valid <= 1'b0;
    end else if (quiet) begin
      back_busy <= 1'b0;
      back_full <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      if (load_pop)
        back_busy <= 1'b1;
      else if (copy)
        back_busy <= 1'b0;

      if (group_ready)
        back_full <= 1'b1;
      else if (copy)
        back_full <= 1'b0;

      if (copy)
        win_valid <= 1'b1;
      else if (win_ready)
        win_valid <= 1'b0;
    end
  end

  // front half
  psf_clock_gate u_front_gate (
    .clk        (clk),
    .enable     (copy),
    .test_enable(scan_en),
    .gated_clk  (front_clk)
  );

  always_ff @(posedge front_clk) begin
    win_pad <= back_header[19:16];
    win_ts <= back_header[15:0];
    win_samples <= back_samples;
    win_peak <= back_peak;
  end

endmodule
