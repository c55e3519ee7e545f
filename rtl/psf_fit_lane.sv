// Correlation lane of the fit engine. The common target is multiplied by the
// lane's template point in two stages (two 16x8 halves, then their sum plus the
// accumulation), with one accumulator per phase the lane serves. The lane keeps
// the template points it used, and in the pulse step the same multiplier scales
// a kept point of the best phase to give one residual and one next target.
module psf_fit_lane
  import psf_pkg::*;
#(
  parameter int HALVES = 1
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // operand load
  input  logic                                          operand_load,
  input  logic [HALVES-1:0]                             keep_shift,
  input  logic signed [TEMPLATE_W-1:0]                  operand_in,
  input  logic signed [TARGET_W-1:0]                    multiplicand,

  // second stage
  input  logic                                          accumulate,
  input  logic                                          accumulate_first,
  input  logic                                          accumulate_half,
  input  logic                                          form_residual,
  input  logic signed [TARGET_W-1:0]                    target_point,
  input  logic signed [SAMPLE_W-1:0]                    sample_point,

  // results
  output logic [HALVES-1:0][TARGET_W+TEMPLATE_W+3:0]    correlation,
  output logic [HALVES-1:0][POINTS-1:0][TEMPLATE_W-1:0] kept,
  output logic signed [TARGET_W-1:0]                    residual,
  output logic signed [TARGET_W-1:0]                    next_target
);

  localparam int CORR_W = TARGET_W + TEMPLATE_W + 4;
  localparam int PRODUCT_W = TARGET_W + TEMPLATE_W;
  localparam int PART_W = TARGET_W + 8;
  localparam int DIFF_W = TARGET_W + 2;
  localparam int PULSE_W = PRODUCT_W - 15;

  logic signed [TEMPLATE_W-1:0] operand;
  logic signed [PART_W-1:0]     product_high;
  logic signed [PART_W-1:0]     product_low;
  logic signed [PRODUCT_W-1:0]  product;
  logic signed [PRODUCT_W-1:0]  pulse_sum;
  logic signed [PULSE_W-1:0]    pulse;
  logic signed [DIFF_W-1:0]     residual_sum;
  logic signed [DIFF_W-1:0]     next_sum;

  // template operand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else if (operand_load) begin
      operand <= operand_in;
    end
  end

  // kept template points
  for (genvar h = 0; h < HALVES; h++) begin : g_keep
    logic                         keep_clk;
    logic [POINTS-1:0][TEMPLATE_W-1:0] bank;

    psf_clock_gate u_keep_gate (
      .clk        (clk),
      .enable     (keep_shift[h]),
      .test_enable(scan_en),
      .gated_clk  (keep_clk)
    );

    // point k lands in entry k after sixteen shifts
    always_ff @(posedge keep_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        bank <= {operand_in, bank[POINTS-1:1]};
      end
    end

    assign kept[h] = bank;
  end

  // first multiplier stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
    end else begin
      product_high <= multiplicand * $signed(operand[TEMPLATE_W-1:8]);
      product_low <= multiplicand * $signed({1'b0, operand[7:0]});
    end
  end

  // second multiplier stage
  assign product = $signed({product_high, 8'h00}) + $signed({{(PRODUCT_W-PART_W){product_low[PART_W-1]}}, product_low});

  // phase accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation <= '0;
    end else if (accumulate) begin
      for (int h = 0; h < HALVES; h++) begin
        if (accumulate_half == 1'(h)) begin
          if (accumulate_first) begin
            correlation[h] <= CORR_W'(product);
          end else begin
            correlation[h] <= $signed(correlation[h]) + CORR_W'(product);
          end
        end
      end
    end
  end

  // pulse point and residual
  assign pulse_sum = product + PRODUCT_W'(16384);
  assign pulse = pulse_sum[PRODUCT_W-1:15];
  assign residual_sum = DIFF_W'(target_point) - DIFF_W'(pulse);
  assign next_sum = DIFF_W'(sample_point) - DIFF_W'(pulse);
  assign next_target = next_sum[TARGET_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (form_residual) begin
      residual <= residual_sum[TARGET_W-1:0];
    end
  end

endmodule
