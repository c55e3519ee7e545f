module psf_part
  import psf_pkg::*;
(
  // clocks, resets and test
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                  part_id,

  // digitizer windows
  input  logic [63:0]                 in_data,
  input  logic                        in_valid,
  output logic                        in_ready,

  // results toward the merger
  output logic [63:0]                 out_data,
  output logic                        out_valid,
  input  logic                        out_ready,

  // configuration ring
  input  logic [7:0]                  ring_in,
  input  logic                        ring_in_valid,
  output logic [7:0]                  ring_out,
  output logic                        ring_out_valid,

  // memory self-test, clk domain
  input  logic                        bist_run,
  output logic                        bist_done,
  output logic [3:0]                  bist_fail
);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
