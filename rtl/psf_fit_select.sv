// Best-phase select. Stage one compares every pair within phases 0 to 3 and
// within phases 4 to 7 at once and keeps each group's winner. Stage two compares
// the two winners and rounds the amplitude, with ties going to the smaller phase.
// The pick is combinational in stage two, so the first pulse operands load from it.
module psf_fit_select
  import psf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          flush,
  input  logic                                          start,
  input  logic [PHASES-1:0][TARGET_W+TEMPLATE_W+3:0]    correlation,
  output logic                                          pick_valid,
  output logic [2:0]                                    pick_phase,
  output logic [AMP_W-1:0]                              pick_amp
);

  localparam int CORR_W = TARGET_W + TEMPLATE_W + 4;
  localparam int GROUP = PHASES / 2;
  localparam logic signed [CORR_W-16:0] SCALED_MAX = AMP_MAX;

  logic [GROUP-1:0]  low_wins;
  logic [GROUP-1:0]  high_wins;
  logic [CORR_W-1:0] low_best;
  logic [CORR_W-1:0] high_best;
  logic [CORR_W-1:0] low_value;
  logic [CORR_W-1:0] high_value;
  logic [1:0]        low_index;
  logic [1:0]        high_index;
  logic              take_low;

  // clamped rounding to the amplitude
  function automatic logic [AMP_W-1:0] round_amplitude(input logic [CORR_W-1:0] value);
    logic signed [CORR_W-1:0] biased;
    logic signed [CORR_W-16:0] scaled;
    biased = $signed(value) + CORR_W'(16384);
    scaled = biased[CORR_W-1:15];
    if (scaled < 0) begin
      round_amplitude = '0;
    end else if (scaled > SCALED_MAX) begin
      round_amplitude = AMP_W'(AMP_MAX);
    end else begin
      round_amplitude = scaled[AMP_W-1:0];
    end
  endfunction

  // one-hot winner to index
  function automatic logic [1:0] winner_index(input logic [GROUP-1:0] wins);
    winner_index = {wins[3] | wins[2], wins[3] | wins[1]};
  endfunction

  // pairwise compares per group
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      low_wins[i] = 1'b1;
      high_wins[i] = 1'b1;
      for (int j = 0; j < GROUP; j++) begin
        if (j < i) begin
          low_wins[i] &= $signed(correlation[i]) > $signed(correlation[j]);
          high_wins[i] &= $signed(correlation[GROUP+i]) > $signed(correlation[GROUP+j]);
        end else if (j > i) begin
          low_wins[i] &= $signed(correlation[i]) >= $signed(correlation[j]);
          high_wins[i] &= $signed(correlation[GROUP+i]) >= $signed(correlation[GROUP+j]);
        end
      end
    end
  end

  // group winner values
  always_comb begin
    low_best = '0;
    high_best = '0;
    for (int i = 0; i < GROUP; i++) begin
      low_best |= low_wins[i] ? correlation[i] : '0;
      high_best |= high_wins[i] ? correlation[GROUP+i] : '0;
    end
  end

  // stage one register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      low_value <= '0;
      high_value <= '0;
      low_index <= '0;
      high_index <= '0;
    end else begin
      pick_valid <= start && !flush;
      if (start) begin
        low_value <= low_best;
        high_value <= high_best;
        low_index <= winner_index(low_wins);
        high_index <= winner_index(high_wins);
      end
    end
  end

  // final compare
  assign take_low = $signed(low_value) >= $signed(high_value);
  assign pick_phase = take_low ? {1'b0, low_index} : {1'b1, high_index};
  assign pick_amp = take_low ? round_amplitude(low_value) : round_amplitude(high_value);

endmodule
