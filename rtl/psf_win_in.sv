// Window writer. Beats from the digitizer go into the window buffer, which is a
// circular queue of 128 windows of four words, and a window joins the queue only
// with its last beat. The loader's reads share the single port and always win it,
// so in_ready is low in those cycles. The beat counter survives MBIST, and the rest
// of a window cut by MBIST is accepted and thrown away.
module psf_win_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_run,
  input  logic        quiet,

  // digitizer
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // loader
  input  logic        load_read,
  input  logic [8:0]  load_addr,
  input  logic        load_pop,
  output logic [6:0]  queue_head,
  output logic [7:0]  queue_count,

  // window buffer port
  output logic        wbuf_men,
  output logic        wbuf_wen,
  output logic        wbuf_ren,
  output logic [8:0]  wbuf_addr,
  output logic [63:0] wbuf_din
);

  logic       running;
  logic [1:0] beat;
  logic       drop;
  logic [6:0] queue_tail;
  logic       accept;
  logic       store;
  logic       commit;
  logic       din_clk;

  // beat handshake
  assign in_ready = running & ~queue_count[7] & ~load_read & ~quiet & ~bist_run;
  assign accept = in_valid & in_ready;
  assign store = accept & ~drop;
  assign commit = store & (beat == 2'd3);

  // out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  // beat counter and cut window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
      drop <= 1'b0;
    end else begin
      if (accept)
        beat <= beat + 2'd1;

      if (quiet)
        drop <= (beat != 2'd0);
      else if (accept && beat == 2'd3)
        drop <= 1'b0;
    end
  end

  // queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
    end else if (quiet) begin
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (commit)
        queue_tail <= queue_tail + 7'd1;

      if (load_pop)
        queue_head <= queue_head + 7'd1;

      queue_count <= queue_count + {7'd0, commit} - {7'd0, load_pop};
    end
  end

  // buffer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wbuf_men <= 1'b0;
    else
      wbuf_men <= load_read | store;
  end

  always_ff @(posedge clk) begin
    wbuf_wen <= ~load_read;
    wbuf_addr <= load_read ? load_addr : {queue_tail, beat};
  end

  assign wbuf_ren = ~wbuf_wen;

  // write data
  psf_clock_gate u_din_gate (
    .clk        (clk),
    .enable     (store),
    .test_enable(scan_en),
    .gated_clk  (din_clk)
  );

  always_ff @(posedge din_clk) begin
    wbuf_din <= in_data;
  end

endmodule
