// Unit test of the window writer and loader on the kit's 512x64 macro model

module tb_psf_win;

  localparam int PERIOD = 7812;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         quiet = 1'b0;
  logic [63:0]  in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         load_read;
  logic [8:0]   load_addr;
  logic         load_pop;
  logic [6:0]   queue_head;
  logic [7:0]   queue_count;
  logic         wbuf_men;
  logic         wbuf_wen;
  logic         wbuf_ren;
  logic [8:0]   wbuf_addr;
  logic [63:0]  wbuf_din;
  logic [63:0]  wbuf_dout;
  logic         win_valid;
  logic         win_ready = 1'b0;
  logic [3:0]   win_pad;
  logic [15:0]  win_ts;
  logic [191:0] win_samples;
  logic [11:0]  win_peak;

  psf_win_in u_win_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .bist_run   (quiet),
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
    .rst_n    (rst_n),
    .men      (wbuf_men & ~quiet),
    .wen      (wbuf_wen),
    .ren      (wbuf_ren),
    .addr     (wbuf_addr),
    .din      (wbuf_din),
    .dout     (wbuf_dout),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr(9'd0),
    .bist_din (64'd0)
  );

  psf_win_loader u_loader (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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

  always #(PERIOD / 2) clk = ~clk;

  // windows and scoreboard
  typedef struct {
    logic [63:0]  beat [4];
    logic [11:0]  peak;
  } window_t;

  window_t     sending;
  int          beat_index = 0;
  bit          cut = 1'b0;
  int          sent = 0;
  int          delivered = 0;
  int          accepted_beats = 0;
  int          errors = 0;
  window_t     expected [$];

  // bench controls
  int          valid_percent = 100;
  int          hold_at_beat = -1;
  int          take_period = 28;
  bit          engine_on = 1'b1;
  int          since_take = 0;
  int          starved = 0;
  bit          check_starve = 1'b0;
  int          claim_cycles = 0;
  int          blocked_cycles = 0;
  int          cycle = 0;
  int          last_take = -10;
  int          back_to_back = 0;

  function automatic window_t new_window();
    window_t            w;
    logic [191:0]       packed_samples;
    logic signed [11:0] value;
    logic signed [11:0] peak;
    peak = 12'sh800;
    for (int k = 0; k < 16; k++) begin
      value = 12'($urandom);
      packed_samples[12*k +: 12] = value;
      if (value > peak)
        peak = value;
    end
    w.beat[0] = {$urandom, 12'($urandom), 4'($urandom), 16'($urandom)};
    w.beat[1] = packed_samples[63:0];
    w.beat[2] = packed_samples[127:64];
    w.beat[3] = packed_samples[191:128];
    w.peak = peak;
    return w;
  endfunction

  // one cycle of the bench, all driven on the falling edge
  task automatic step_cycle();
    bit in_fire;
    bit take;
    window_t want;

    #(PERIOD / 8);
    in_fire = in_valid & in_ready;
    take = win_valid & win_ready;

    if (in_ready && load_read) begin
      $display("ERROR in_ready high while the loader owns the port");
      errors++;
    end
    if (in_ready && quiet) begin
      $display("ERROR in_ready high while quiet");
      errors++;
    end
    if (load_read)
      claim_cycles++;
    if (!in_ready)
      blocked_cycles++;

    // engine takes a window
    if (take) begin
      if (expected.size() == 0) begin
        $display("ERROR window delivered with none expected");
        errors++;
      end else begin
        want = expected.pop_front();
        if (win_pad !== want.beat[0][19:16] || win_ts !== want.beat[0][15:0]
            || win_samples !== {want.beat[3], want.beat[2], want.beat[1]}
            || win_peak !== want.peak) begin
          $display("ERROR window %0d: pad %h ts %h peak %h, expected pad %h ts %h peak %h",
                   delivered, win_pad, win_ts, win_peak, want.beat[0][19:16],
                   want.beat[0][15:0], want.peak);
          errors++;
        end
      end
      delivered++;
      if (last_take == cycle - 1)
        back_to_back++;
      last_take = cycle;
    end

    @(posedge clk);
    cycle++;

    // digitizer side of the transfer
    if (in_fire) begin
      accepted_beats++;
      if (beat_index == 3) begin
        if (!cut)
          expected.push_back(sending);
        cut = 1'b0;
        sending = new_window();
        sent++;
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end

    @(negedge clk);

    // next inputs
    in_valid = ($urandom_range(1, 100) <= valid_percent) && (beat_index != hold_at_beat);
    in_data = sending.beat[beat_index];

    since_take = take ? 1 : since_take + 1;
    win_ready = engine_on && !quiet && since_take >= take_period;
    if (check_starve && win_ready && !win_valid)
      starved++;
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      step_cycle();
  endtask

  task automatic self_test(int length);
    quiet = 1'b1;
    win_ready = 1'b0;
    expected.delete();
    if (beat_index != 0)
      cut = 1'b1;
    run_cycles(length);
    quiet = 1'b0;
    if (queue_count != 0 || win_valid) begin
      $display("ERROR queue not empty after the self-test");
      errors++;
    end
  endtask

  initial begin
    int windows_before;

    sending = new_window();
    repeat (4)
      @(negedge clk);
    if (in_ready) begin
      $display("ERROR in_ready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    // back to back windows, engine at one window every 28 cycles
    valid_percent = 100;
    take_period = 28;
    run_cycles(200);
    check_starve = 1'b1;
    claim_cycles = 0;
    windows_before = delivered;
    run_cycles(28 * 60);
    check_starve = 1'b0;
    $display("steady state: %0d windows in %0d cycles, %0d loader cycles, %0d starved takes",
             delivered - windows_before, 28 * 60, claim_cycles, starved);
    if (claim_cycles != 4 * (delivered - windows_before)) begin
      $display("ERROR loader owned the port %0d cycles for %0d windows", claim_cycles,
               delivered - windows_before);
      errors++;
    end
    if (starved != 0) begin
      $display("ERROR engine starved %0d times", starved);
      errors++;
    end

    // full buffer with the engine stopped
    engine_on = 1'b0;
    run_cycles(1200);
    if (queue_count != 8'd128 || in_ready) begin
      $display("ERROR full buffer: count %0d in_ready %b", queue_count, in_ready);
      errors++;
    end
    $display("full buffer: %0d windows held (queue %0d)", expected.size(), queue_count);
    if (expected.size() != 130) begin
      $display("ERROR full buffer holds %0d windows, expected 130", expected.size());
      errors++;
    end

    // drain fast, with gaps on the input; the back half follows the front at once
    engine_on = 1'b1;
    take_period = 1;
    valid_percent = 30;
    run_cycles(3000);
    if (back_to_back == 0) begin
      $display("ERROR the engine never took two windows in consecutive cycles");
      errors++;
    end

    // self-test cuts: after the header, after two beats, at a window boundary
    for (int cut_at = 1; cut_at <= 4; cut_at++) begin
      valid_percent = 100;
      take_period = 28;
      run_cycles($urandom_range(40, 300));
      hold_at_beat = cut_at % 4;
      while (beat_index != hold_at_beat || in_valid)
        step_cycle();
      run_cycles(3);
      self_test(60);
      hold_at_beat = -1;
      valid_percent = 70;
      run_cycles(600);
    end

    // empty out
    valid_percent = 0;
    take_period = 1;
    run_cycles(2000);

    $display("sent %0d windows, delivered %0d, %0d beats accepted", sent, delivered,
             accepted_beats);
    if (expected.size() != 0) begin
      $display("ERROR %0d windows never delivered", expected.size());
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_psf_win");
    else
      $display("FAIL tb_psf_win: %0d errors", errors);
    $finish;
  end

endmodule
