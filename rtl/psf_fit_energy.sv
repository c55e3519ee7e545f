// Residual energy of a pass. Every lane's residual is squared in two stages
// (two 16x8 halves, then their sum), and a third stage adds the group's squares
// to the running energy, which restarts with the first group of each pass.
module psf_fit_energy
  import psf_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,
  input  logic                                residual_valid,
  input  logic                                residual_first,
  input  logic [LANE_COUNT-1:0][TARGET_W-1:0] residual,
  output logic [ENERGY_W-1:0]                 energy
);

  localparam int PART_W = TARGET_W + 8;
  localparam int SQUARE_W = 2 * TARGET_W;

  logic [LANE_COUNT-1:0][PART_W-1:0]   square_high;
  logic [LANE_COUNT-1:0][PART_W-1:0]   square_low;
  logic [LANE_COUNT-1:0][SQUARE_W-1:0] square;
  logic                                half_valid;
  logic                                half_first;
  logic                                square_valid;
  logic                                square_first;
  logic [ENERGY_W-1:0]                 group_sum;

  // stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_first <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
    end else if (flush) begin
      half_valid <= 1'b0;
      half_first <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
    end else begin
      half_valid <= residual_valid;
      half_first <= residual_first;
      square_valid <= half_valid;
      square_first <= half_first;
    end
  end

  // squares in two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high <= '0;
      square_low <= '0;
      square <= '0;
    end else begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        square_high[j] <= $signed(residual[j]) * $signed(residual[j][TARGET_W-1:8]);
        square_low[j] <= $signed(residual[j]) * $signed({1'b0, residual[j][7:0]});
        square[j] <= $signed({square_high[j], 8'h00}) + $signed({{(SQUARE_W-PART_W){square_low[j][PART_W-1]}}, square_low[j]});
      end
    end
  end

  // group sum
  always_comb begin
    group_sum = '0;
    for (int j = 0; j < LANE_COUNT; j++) begin
      group_sum += ENERGY_W'(square[j]);
    end
  end

  // running energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (square_valid) begin
      energy <= (square_first ? '0 : energy) + group_sum;
    end
  end

endmodule
