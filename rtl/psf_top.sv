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

  logic             core_rst_n;
  logic             ring_rst_sync_n;
  logic [3:0][63:0] part_out_data;
  logic [3:0]       part_out_valid;
  logic [3:0]       part_out_ready;
  logic [4:0][7:0]  ring_data;
  logic [4:0]       ring_valid;
  logic [3:0]       part_bist_done;
  logic [3:0][3:0]  part_bist_fail;
  logic             tap_run;
  logic             bist_run;
  logic             bist_quiet;
  logic             done_all;
  logic             done_sync;
  logic [63:0]      merged_data;
  logic             merged_valid;
  logic             merged_ready;
  logic [9:0]       result_level;
  logic             node_valid;
  logic [2:0]       node_op;
  logic [15:0]      node_addr;
  logic             node_done;
  logic [63:0]      node_rdata;
  logic             rbuf_bist_en;
  logic             rbuf_bist_men;
  logic             rbuf_bist_wen;
  logic             rbuf_bist_ren;
  logic [8:0]       rbuf_bist_addr;
  logic [63:0]      rbuf_bist_din;
  logic [63:0]      rbuf_dout;
  logic             rbuf_active;
  logic             rbuf_done;
  logic             rbuf_fail;

  // reset synchronizers
  psf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  psf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_rst_sync_n)
  );

  // scan chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // partitions
  psf_part u_part0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+0*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+0*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .part_id       (2'd0),
    .in_data       (dig0_data),
    .in_valid      (dig0_valid),
    .in_ready      (dig0_ready),
    .out_data      (part_out_data[0]),
    .out_valid     (part_out_valid[0]),
    .out_ready     (part_out_ready[0]),
    .ring_in       (ring_data[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_out      (ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[0])
  );

  psf_part u_part1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+1*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+1*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .part_id       (2'd1),
    .in_data       (dig1_data),
    .in_valid      (dig1_valid),
    .in_ready      (dig1_ready),
    .out_data      (part_out_data[1]),
    .out_valid     (part_out_valid[1]),
    .out_ready     (part_out_ready[1]),
    .ring_in       (ring_data[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_out      (ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[1])
  );

  psf_part u_part2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+2*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+2*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .part_id       (2'd2),
    .in_data       (dig2_data),
    .in_valid      (dig2_valid),
    .in_ready      (dig2_ready),
    .out_data      (part_out_data[2]),
    .out_valid     (part_out_valid[2]),
    .out_ready     (part_out_ready[2]),
    .ring_in       (ring_data[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_out      (ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[2])
  );

  psf_part u_part3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+3*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+3*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .part_id       (2'd3),
    .in_data       (dig3_data),
    .in_valid      (dig3_valid),
    .in_ready      (dig3_ready),
    .out_data      (part_out_data[3]),
    .out_valid     (part_out_valid[3]),
    .out_ready     (part_out_ready[3]),
    .ring_in       (ring_data[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_out      (ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[3])
  );

  assign ring_out = ring_data[4];
  assign ring_out_valid = ring_valid[4];

  // result path
  // The engine's active flag keeps the functional port of u_rbuf off until the
  // engine has closed its BIST port, also after an abort.
  assign bist_quiet = bist_run || rbuf_active;

  psf_merger u_merger (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .flush    (bist_quiet),
    .in_data  (part_out_data),
    .in_valid (part_out_valid),
    .in_ready (part_out_ready),
    .out_data (merged_data),
    .out_valid(merged_valid),
    .out_ready(merged_ready)
  );

  psf_rbuf_fifo u_result_fifo (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .flush    (bist_quiet),
    .in_data  (merged_data),
    .in_valid (merged_valid),
    .in_ready (merged_ready),
    .res_data (res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .level    (result_level),
    .bist_en  (rbuf_bist_en),
    .bist_men (rbuf_bist_men),
    .bist_wen (rbuf_bist_wen),
    .bist_ren (rbuf_bist_ren),
    .bist_addr(rbuf_bist_addr),
    .bist_din (rbuf_bist_din),
    .mem_dout (rbuf_dout)
  );

  // top ring node
  psf_ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .node_id       (3'(NODE_TOP)),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (node_valid),
    .cmd_op        (node_op),
    .cmd_addr      (node_addr),
    .cmd_wdata     (),
    .cmd_done      (node_done),
    .cmd_rdata     (node_rdata)
  );

  psf_top_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (node_valid),
    .cmd_op      (node_op),
    .cmd_addr    (node_addr),
    .cmd_done    (node_done),
    .cmd_rdata   (node_rdata),
    .result_level(result_level)
  );

  // memory self-test of u_rbuf
  psf_march #(
    .ADDR_W(9),
    .DATA_W(64)
  ) u_mbist_rbuf (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .run      (bist_run),
    .bist_en  (rbuf_bist_en),
    .bist_men (rbuf_bist_men),
    .bist_wen (rbuf_bist_wen),
    .bist_ren (rbuf_bist_ren),
    .bist_addr(rbuf_bist_addr),
    .bist_din (rbuf_bist_din),
    .dout     (rbuf_dout),
    .active   (rbuf_active),
    .done     (rbuf_done),
    .fail     (rbuf_fail)
  );

  // test access port and its crossings
  psf_sync u_sync_run (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (tap_run),
    .q    (bist_run)
  );

  // The done flags are combined in a register, so the synchronizer sees a
  // single flop and never a glitch of the gates.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_all <= 1'b0;
    end else begin
      done_all <= (&part_bist_done) && rbuf_done;
    end
  end

  psf_sync u_sync_done (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (done_all),
    .q    (done_sync)
  );

  psf_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .mbist_run (tap_run),
    .mbist_done(done_sync),
    .mbist_fail({rbuf_fail, part_bist_fail[3], part_bist_fail[2], part_bist_fail[1], part_bist_fail[0]})
  );

endmodule
