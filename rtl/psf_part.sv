// One partition of the back end. Windows pass through the buffer queue and the
// loader to the fit engine, and its results get their walk correction and leave
// through a small FIFO. Ring commands reach the register file and, in cycles the
// datapath leaves free, the template and walk macros. Each macro has its own March
// engine, and the partition is quiet while any of them runs.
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

  // resets
  logic                           core_rst_n;
  logic                           ring_core_rst_n;

  // memory self-test
  logic                           bist_request;
  logic                           self_test;
  logic                           quiet;
  logic                           port_block;
  logic                           wbuf_bist_en;
  logic                           wbuf_bist_men;
  logic                           wbuf_bist_wen;
  logic                           wbuf_bist_ren;
  logic [8:0]                     wbuf_bist_addr;
  logic [63:0]                    wbuf_bist_din;
  logic                           wbuf_active;
  logic                           wbuf_done;
  logic                           wbuf_fail;
  logic                           tpl_a_bist_en;
  logic                           tpl_a_bist_men;
  logic                           tpl_a_bist_wen;
  logic                           tpl_a_bist_ren;
  logic [8:0]                     tpl_a_bist_addr;
  logic [63:0]                    tpl_a_bist_din;
  logic                           tpl_a_active;
  logic                           tpl_a_done;
  logic                           tpl_a_fail;
  logic                           tpl_b_bist_en;
  logic                           tpl_b_bist_men;
  logic                           tpl_b_bist_wen;
  logic                           tpl_b_bist_ren;
  logic [8:0]                     tpl_b_bist_addr;
  logic [63:0]                    tpl_b_bist_din;
  logic                           tpl_b_active;
  logic                           tpl_b_done;
  logic                           tpl_b_fail;
  logic                           walk_bist_en;
  logic                           walk_bist_men;
  logic                           walk_bist_wen;
  logic                           walk_bist_ren;
  logic [7:0]                     walk_bist_addr;
  logic [31:0]                    walk_bist_din;
  logic                           walk_active;
  logic                           walk_done;
  logic                           walk_fail;

  // window buffer
  logic                           wbuf_men;
  logic                           wbuf_wen;
  logic                           wbuf_ren;
  logic [8:0]                     wbuf_addr;
  logic [63:0]                    wbuf_din;
  logic [63:0]                    wbuf_dout;
  logic                           load_read;
  logic [8:0]                     load_addr;
  logic                           load_pop;
  logic [6:0]                     queue_head;
  logic [7:0]                     queue_count;

  // engine
  logic                           win_valid;
  logic                           win_ready;
  logic [3:0]                     win_pad;
  logic [15:0]                    win_ts;
  logic [191:0]                   win_samples;
  logic [11:0]                    win_peak;
  logic                           tpl_read_a;
  logic                           tpl_read_b;
  logic [8:0]                     tpl_addr;
  logic                           fit_valid;
  logic                           fit_ready;
  logic [3:0]                     fit_pad;
  logic [15:0]                    fit_ts;
  logic [2:0]                     fit_phase1;
  logic [AMP_W-1:0]               fit_amp1;
  logic [2:0]                     fit_phase2;
  logic [AMP_W-1:0]               fit_amp2;
  logic [1:0]                     fit_flags;
  logic                           engine_busy;

  // template macros
  logic                           tpl_a_men;
  logic                           tpl_a_wen;
  logic                           tpl_a_ren;
  logic [8:0]                     tpl_a_addr;
  logic [63:0]                    tpl_a_din;
  logic [63:0]                    tpl_a_dout;
  logic                           tpl_b_men;
  logic                           tpl_b_wen;
  logic                           tpl_b_ren;
  logic [8:0]                     tpl_b_addr;
  logic [63:0]                    tpl_b_din;
  logic [63:0]                    tpl_b_dout;

  // walk table and results
  logic                           walk_men;
  logic                           walk_wen;
  logic                           walk_ren;
  logic [7:0]                     walk_addr;
  logic [31:0]                    walk_din;
  logic [31:0]                    walk_dout;
  logic                           result_valid;
  logic                           result_ready;
  logic [63:0]                    result_data;

  // configuration
  logic [2:0]                     node_id;
  logic                           cmd_valid;
  logic [2:0]                     cmd_op;
  logic [15:0]                    cmd_addr;
  logic [63:0]                    cmd_wdata;
  logic                           cmd_done;
  logic [63:0]                    cmd_rdata;
  logic                           ctrl_enable;
  logic [PADS-1:0][THRESH_W-1:0]  thresh;
  logic [PADS-1:0][TARGET_W-1:0]  switch_level;
  logic                           mem_write;
  logic [8:0]                     mem_addr;
  logic [63:0]                    mem_wdata;
  logic                           tpl_req_a;
  logic                           tpl_req_b;
  logic                           tpl_grant;
  logic                           tpl_done;
  logic [63:0]                    tpl_rdata;
  logic                           walk_req;
  logic                           walk_grant;
  logic                           tpl_cfg_req_a;
  logic                           tpl_cfg_req_b;
  logic                           walk_cfg_req;
  logic                           walk_cfg_done;
  logic [31:0]                    walk_rdata;
  logic                           result_unresolved;

  // reset synchronizers
  psf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  psf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_core_rst_n)
  );

  // self-test request at the south edge
  // bist_run is registered once here, because in_ready sits on the far north edge.
  // Everything below takes the registered copy, so the order of events is unchanged.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bist_request <= 1'b0;
    else
      bist_request <= bist_run;
  end

  // quiet while any self-test runs or winds down
  // The units clear on a registered copy, to keep the request off their state logic.
  // in_ready and the macro enables also take the request itself, so they are low
  // from its first cycle.
  assign self_test = bist_request | wbuf_active | tpl_a_active | tpl_b_active | walk_active;
  assign port_block = bist_request | quiet;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      quiet <= 1'b0;
    else
      quiet <= self_test;
  end

  // configuration access to the macros
  // A memory frame waits until every self-test has ended, because the ports are
  // blocked meanwhile. The walk port registers its enable, so its request also
  // stops on bist_run, a cycle ahead of the block.
  assign tpl_cfg_req_a = tpl_req_a & ~port_block;
  assign tpl_cfg_req_b = tpl_req_b & ~port_block;
  assign walk_cfg_req = walk_req & ~port_block & ~bist_run;

  // window input
  psf_win_in u_win_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .bist_run   (bist_request),
    .quiet      (quiet),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .load_read  (load_read),
    .load_addr  (load_addr),
    .load_pop   (load_pop),
    .queue_head (queue_head),
    .queue_count(queue_count),
    .wbuf_men   (wbuf_men),
    .wbuf_wen   (wbuf_wen),
    .wbuf_ren   (wbuf_ren),
    .wbuf_addr  (wbuf_addr),
    .wbuf_din   (wbuf_din)
  );

  psf_sram_512x64 u_wbuf (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .men      (wbuf_men & ~port_block),
    .wen      (wbuf_wen),
    .ren      (wbuf_ren),
    .addr     (wbuf_addr),
    .din      (wbuf_din),
    .dout     (wbuf_dout),
    .bist_en  (wbuf_bist_en),
    .bist_men (wbuf_bist_men),
    .bist_wen (wbuf_bist_wen),
    .bist_ren (wbuf_bist_ren),
    .bist_addr(wbuf_bist_addr),
    .bist_din (wbuf_bist_din)
  );

  psf_win_loader u_loader (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .quiet      (quiet),
    .queue_head (queue_head),
    .queue_count(queue_count),
    .load_pop   (load_pop),
    .load_read  (load_read),
    .load_addr  (load_addr),
    .wbuf_dout  (wbuf_dout),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_pad    (win_pad),
    .win_ts     (win_ts),
    .win_samples(win_samples),
    .win_peak   (win_peak)
  );

  // fit engine
  psf_fit_engine u_engine (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (ctrl_enable),
    .bist_run    (quiet),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_pad     (win_pad),
    .win_ts      (win_ts),
    .win_samples (win_samples),
    .win_peak    (win_peak),
    .thresh      (thresh),
    .switch_level(switch_level),
    .tpl_read_a  (tpl_read_a),
    .tpl_read_b  (tpl_read_b),
    .tpl_addr    (tpl_addr),
    .tpl_a_dout  (tpl_a_dout),
    .tpl_b_dout  (tpl_b_dout),
    .fit_valid   (fit_valid),
    .fit_ready   (fit_ready),
    .fit_pad     (fit_pad),
    .fit_ts      (fit_ts),
    .fit_phase1  (fit_phase1),
    .fit_amp1    (fit_amp1),
    .fit_phase2  (fit_phase2),
    .fit_amp2    (fit_amp2),
    .fit_flags   (fit_flags),
    .busy        (engine_busy)
  );

  // template macros
  psf_tpl_port u_tpl_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .tpl_read_a(tpl_read_a),
    .tpl_read_b(tpl_read_b),
    .tpl_addr  (tpl_addr),
    .cfg_req_a (tpl_cfg_req_a),
    .cfg_req_b (tpl_cfg_req_b),
    .cfg_write (mem_write),
    .cfg_addr  (mem_addr),
    .cfg_wdata (mem_wdata),
    .cfg_grant (tpl_grant),
    .cfg_done  (tpl_done),
    .cfg_rdata (tpl_rdata),
    .tpl_a_men (tpl_a_men),
    .tpl_a_wen (tpl_a_wen),
    .tpl_a_ren (tpl_a_ren),
    .tpl_a_addr(tpl_a_addr),
    .tpl_a_din (tpl_a_din),
    .tpl_a_dout(tpl_a_dout),
    .tpl_b_men (tpl_b_men),
    .tpl_b_wen (tpl_b_wen),
    .tpl_b_ren (tpl_b_ren),
    .tpl_b_addr(tpl_b_addr),
    .tpl_b_din (tpl_b_din),
    .tpl_b_dout(tpl_b_dout)
  );

  psf_sram_512x64 u_tpl_a (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .men      (tpl_a_men & ~port_block),
    .wen      (tpl_a_wen),
    .ren      (tpl_a_ren),
    .addr     (tpl_a_addr),
    .din      (tpl_a_din),
    .dout     (tpl_a_dout),
    .bist_en  (tpl_a_bist_en),
    .bist_men (tpl_a_bist_men),
    .bist_wen (tpl_a_bist_wen),
    .bist_ren (tpl_a_bist_ren),
    .bist_addr(tpl_a_bist_addr),
    .bist_din (tpl_a_bist_din)
  );

  psf_sram_512x64 u_tpl_b (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .men      (tpl_b_men & ~port_block),
    .wen      (tpl_b_wen),
    .ren      (tpl_b_ren),
    .addr     (tpl_b_addr),
    .din      (tpl_b_din),
    .dout     (tpl_b_dout),
    .bist_en  (tpl_b_bist_en),
    .bist_men (tpl_b_bist_men),
    .bist_wen (tpl_b_bist_wen),
    .bist_ren (tpl_b_bist_ren),
    .bist_addr(tpl_b_bist_addr),
    .bist_din (tpl_b_bist_din)
  );

  // walk correction and results
  psf_walk u_walk_unit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .quiet       (quiet),
    .part_id     (part_id),
    .fit_valid   (fit_valid),
    .fit_ready   (fit_ready),
    .fit_pad     (fit_pad),
    .fit_ts      (fit_ts),
    .fit_phase1  (fit_phase1),
    .fit_amp1    (fit_amp1),
    .fit_phase2  (fit_phase2),
    .fit_amp2    (fit_amp2),
    .fit_flags   (fit_flags),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .cfg_req     (walk_cfg_req),
    .cfg_write   (mem_write),
    .cfg_addr    (mem_addr[7:0]),
    .cfg_wdata   (mem_wdata[31:0]),
    .cfg_grant   (walk_grant),
    .cfg_done    (walk_cfg_done),
    .cfg_rdata   (walk_rdata),
    .walk_men    (walk_men),
    .walk_wen    (walk_wen),
    .walk_ren    (walk_ren),
    .walk_addr   (walk_addr),
    .walk_din    (walk_din),
    .walk_dout   (walk_dout)
  );

  psf_sram_256x32 u_walk (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .men      (walk_men & ~port_block),
    .wen      (walk_wen),
    .ren      (walk_ren),
    .addr     (walk_addr),
    .din      (walk_din),
    .dout     (walk_dout),
    .bist_en  (walk_bist_en),
    .bist_men (walk_bist_men),
    .bist_wen (walk_bist_wen),
    .bist_ren (walk_bist_ren),
    .bist_addr(walk_bist_addr),
    .bist_din (walk_bist_din)
  );

  psf_out_fifo u_out_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .quiet     (quiet),
    .push      (result_valid),
    .push_data (result_data),
    .push_ready(result_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

  // configuration ring and registers
  assign result_unresolved = out_valid & out_ready & out_data[63];
  assign node_id = {1'b0, part_id} + 3'd1;

  psf_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .node_id       (node_id),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata)
  );

  psf_cfg u_cfg (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .ctrl_enable (ctrl_enable),
    .thresh      (thresh),
    .switch_level(switch_level),
    .queue_count (queue_count),
    .engine_busy (engine_busy),
    .result_unresolved(result_unresolved),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .tpl_req_a   (tpl_req_a),
    .tpl_req_b   (tpl_req_b),
    .tpl_grant   (tpl_grant),
    .tpl_done    (tpl_done),
    .tpl_rdata   (tpl_rdata),
    .walk_req    (walk_req),
    .walk_grant  (walk_grant),
    .walk_done   (walk_cfg_done),
    .walk_rdata  (walk_rdata)
  );

  // self-test engines, one per macro
  psf_march #(
    .ADDR_W(9),
    .DATA_W(64)
  ) u_mbist_wbuf (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .run      (bist_request),
    .bist_en  (wbuf_bist_en),
    .bist_men (wbuf_bist_men),
    .bist_wen (wbuf_bist_wen),
    .bist_ren (wbuf_bist_ren),
    .bist_addr(wbuf_bist_addr),
    .bist_din (wbuf_bist_din),
    .dout     (wbuf_dout),
    .active   (wbuf_active),
    .done     (wbuf_done),
    .fail     (wbuf_fail)
  );

  psf_march #(
    .ADDR_W(9),
    .DATA_W(64)
  ) u_mbist_tpl_a (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .run      (bist_request),
    .bist_en  (tpl_a_bist_en),
    .bist_men (tpl_a_bist_men),
    .bist_wen (tpl_a_bist_wen),
    .bist_ren (tpl_a_bist_ren),
    .bist_addr(tpl_a_bist_addr),
    .bist_din (tpl_a_bist_din),
    .dout     (tpl_a_dout),
    .active   (tpl_a_active),
    .done     (tpl_a_done),
    .fail     (tpl_a_fail)
  );

  psf_march #(
    .ADDR_W(9),
    .DATA_W(64)
  ) u_mbist_tpl_b (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .run      (bist_request),
    .bist_en  (tpl_b_bist_en),
    .bist_men (tpl_b_bist_men),
    .bist_wen (tpl_b_bist_wen),
    .bist_ren (tpl_b_bist_ren),
    .bist_addr(tpl_b_bist_addr),
    .bist_din (tpl_b_bist_din),
    .dout     (tpl_b_dout),
    .active   (tpl_b_active),
    .done     (tpl_b_done),
    .fail     (tpl_b_fail)
  );

  psf_march #(
    .ADDR_W(8),
    .DATA_W(32)
  ) u_mbist_walk (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .run      (bist_request),
    .bist_en  (walk_bist_en),
    .bist_men (walk_bist_men),
    .bist_wen (walk_bist_wen),
    .bist_ren (walk_bist_ren),
    .bist_addr(walk_bist_addr),
    .bist_din (walk_bist_din),
    .dout     (walk_dout),
    .active   (walk_active),
    .done     (walk_done),
    .fail     (walk_fail)
  );

  // done a cycle after every fail bit is final
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bist_done <= 1'b0;
    else
      bist_done <= wbuf_done & tpl_a_done & tpl_b_done & walk_done;
  end

  assign bist_fail[MBIST_WBUF] = wbuf_fail;
  assign bist_fail[MBIST_TPL_A] = tpl_a_fail;
  assign bist_fail[MBIST_TPL_B] = tpl_b_fail;
  assign bist_fail[MBIST_WALK] = walk_fail;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
