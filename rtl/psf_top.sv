module psf_top
  import psf_pkg::*;
(
  // core clock, reset and scan
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  output logic [ALL_SCAN_CHAINS-1:0] scan_out,

  // digitizer ports, one per partition
  input  logic [63:0]                dig0_data,
  input  logic                       dig0_valid,
  output logic                       dig0_ready,
  input  logic [63:0]                dig1_data,
  input  logic                       dig1_valid,
  output logic                       dig1_ready,
  input  logic [63:0]                dig2_data,
  input  logic                       dig2_valid,
  output logic                       dig2_ready,
  input  logic [63:0]                dig3_data,
  input  logic                       dig3_valid,
  output logic                       dig3_ready,

  // results toward the serializer
  output logic [63:0]                res_data,
  output logic                       res_valid,
  input  logic                       res_ready,

  // configuration ring
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic [7:0]                 ring_in,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out,
  output logic                       ring_out_valid,

  // test access port
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  output logic                       tdo_en
);

endmodule
