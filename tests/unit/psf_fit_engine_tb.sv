// Unit testbench of the fit engine against a reference of the fit arithmetic
module psf_fit_engine_tb;
  import psf_pkg::*;

  parameter int LANE_COUNT = LANES;
  parameter int SEED = 1;

  int seed = SEED;
  int windows_per_phase = 400;

  localparam int PASS_CYCLES = 144 / LANE_COUNT + 10;

  typedef struct packed {
    logic [3:0]                 pad;
    logic [15:0]                ts;
    logic [POINTS*SAMPLE_W-1:0] samples;
  } window_t;

  typedef struct packed {
    logic [3:0]       pad;
    logic [15:0]      ts;
    logic [2:0]       phase1;
    logic [AMP_W-1:0] amp1;
    logic [2:0]       phase2;
    logic [AMP_W-1:0] amp2;
    logic [1:0]       flags;
  } result_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4ns clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // engine ports
  logic                          enable = 1'b0;
  logic                          bist_run = 1'b0;
  logic                          busy;
  logic                          win_valid = 1'b0;
  logic                          win_ready;
  logic [3:0]                    win_pad = '0;
  logic [15:0]                   win_ts = '0;
  logic [POINTS*SAMPLE_W-1:0]    win_samples = '0;
  logic [SAMPLE_W-1:0]           win_peak = '0;
  logic [PADS-1:0][THRESH_W-1:0] thresh;
  logic [PADS-1:0][TARGET_W-1:0] switch_level;
  logic                          tpl_read;
  logic [8:0]                    tpl_addr;
  logic [63:0]                   tpl_a_dout;
  logic [63:0]                   tpl_b_dout;
  logic                          fit_valid;
  logic                          fit_ready = 1'b1;
  logic [3:0]                    fit_pad;
  logic [15:0]                   fit_ts;
  logic [2:0]                    fit_phase1;
  logic [AMP_W-1:0]              fit_amp1;
  logic [2:0]                    fit_phase2;
  logic [AMP_W-1:0]              fit_amp2;
  logic [1:0]                    fit_flags;

  psf_fit_engine #(
    .LANE_COUNT(LANE_COUNT)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (enable),
    .bist_run    (bist_run),
    .busy        (busy),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_pad     (win_pad),
    .win_ts      (win_ts),
    .win_samples (win_samples),
    .win_peak    (win_peak),
    .thresh      (thresh),
    .switch_level(switch_level),
    .tpl_read    (tpl_read),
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
    .fit_flags   (fit_flags)
  );

  // template macros, written by the testbench while the engine is idle
  logic        load_active = 1'b0;
  logic [8:0]  load_addr = '0;
  logic [63:0] load_a = '0;
  logic [63:0] load_b = '0;

  psf_sram_512x64 u_tpl_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (load_active || tpl_read),
    .wen      (load_active),
    .ren      (!load_active && tpl_read),
    .addr     (load_active ? load_addr : tpl_addr),
    .din      (load_a),
    .dout     (tpl_a_dout),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr('0),
    .bist_din ('0)
  );

  psf_sram_512x64 u_tpl_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (load_active || tpl_read),
    .wen      (load_active),
    .ren      (!load_active && tpl_read),
    .addr     (load_active ? load_addr : tpl_addr),
    .din      (load_b),
    .dout     (tpl_b_dout),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr('0),
    .bist_din ('0)
  );

  // reference configuration
  logic signed [15:0] tpl [PADS][2][PHASES][POINTS];
  logic [31:0]        thresh_cfg [PADS];
  logic signed [15:0] switch_cfg [PADS];

  for (genvar p = 0; p < PADS; p++) begin : g_cfg
    assign thresh[p] = thresh_cfg[p];
    assign switch_level[p] = switch_cfg[p];
  end

  // reference fit
  longint ref_x [POINTS];
  longint ref_q [POINTS];
  int     ref_phase;
  int     ref_amp;
  longint ref_energy1;
  longint ref_energy4;
  int     pad_force = -1;
  int     count_single = 0;
  int     count_pair = 0;
  int     count_unresolved = 0;
  int     count_clamp = 0;
  int     count_zero = 0;
  int     count_shape_high = 0;
  int     count_shape_change = 0;
  int     count_range = 0;

  function automatic void ref_fit(input int pad, input int shape);
    longint corr [PHASES];
    longint scaled;
    for (int f = 0; f < PHASES; f++) begin
      corr[f] = 0;
      for (int k = 0; k < POINTS; k++) begin
        corr[f] += ref_x[k] * longint'(tpl[pad][shape][f][k]);
      end
    end
    ref_phase = 0;
    for (int f = 1; f < PHASES; f++) begin
      if (corr[f] > corr[ref_phase]) begin
        ref_phase = f;
      end
    end
    scaled = (corr[ref_phase] + 16384) >>> 15;
    if (scaled < 0) begin
      ref_amp = 0;
    end else if (scaled > AMP_MAX) begin
      ref_amp = AMP_MAX;
    end else begin
      ref_amp = int'(scaled);
    end
    if (ref_amp == AMP_MAX) begin
      count_clamp++;
    end
    if (ref_amp == 0) begin
      count_zero++;
    end
    for (int k = 0; k < POINTS; k++) begin
      ref_q[k] = (longint'(ref_amp) * longint'(tpl[pad][shape][ref_phase][k]) + 16384) >>> 15;
    end
  endfunction

  function automatic int ref_shape(input int pad);
    longint peak;
    peak = ref_x[0];
    for (int k = 1; k < POINTS; k++) begin
      if (ref_x[k] > peak) begin
        peak = ref_x[k];
      end
    end
    return (peak >= longint'(switch_cfg[pad])) ? 1 : 0;
  endfunction

  function automatic void check_range(input longint value);
    if (value < -32768 || value > 32767) begin
      count_range++;
    end
  endfunction

  function automatic result_t ref_window(input window_t w);
    result_t r;
    longint  s [POINTS];
    longint  energy;
    int      pad;
    int      shape1;
    int      shape2;
    pad = int'(w.pad);
    r.pad = w.pad;
    r.ts = w.ts;
    for (int k = 0; k < POINTS; k++) begin
      s[k] = longint'($signed(w.samples[SAMPLE_W*k +: SAMPLE_W]));
      ref_x[k] = s[k];
    end

    // pass 1
    shape1 = ref_shape(pad);
    count_shape_high += shape1;
    ref_fit(pad, shape1);
    r.phase1 = 3'(ref_phase);
    r.amp1 = AMP_W'(ref_amp);
    r.phase2 = '0;
    r.amp2 = '0;
    r.flags = 2'b00;
    energy = 0;
    for (int k = 0; k < POINTS; k++) begin
      check_range(s[k] - ref_q[k]);
      energy += (s[k] - ref_q[k]) * (s[k] - ref_q[k]);
    end
    ref_energy1 = energy;
    if (energy <= longint'(thresh_cfg[pad])) begin
      count_single++;
      return r;
    end

    // pass 2 on the residual
    for (int k = 0; k < POINTS; k++) begin
      ref_x[k] = s[k] - ref_q[k];
    end
    shape2 = ref_shape(pad);
    if (shape2 != shape1) begin
      count_shape_change++;
    end
    ref_fit(pad, shape2);

    // pass 3 refits pulse 1
    for (int k = 0; k < POINTS; k++) begin
      ref_x[k] = s[k] - ref_q[k];
      check_range(ref_x[k]);
    end
    ref_fit(pad, shape1);
    r.phase1 = 3'(ref_phase);
    r.amp1 = AMP_W'(ref_amp);

    // pass 4 refits pulse 2
    for (int k = 0; k < POINTS; k++) begin
      ref_x[k] = s[k] - ref_q[k];
      check_range(ref_x[k]);
    end
    ref_fit(pad, shape2);
    r.phase2 = 3'(ref_phase);
    r.amp2 = AMP_W'(ref_amp);
    energy = 0;
    for (int k = 0; k < POINTS; k++) begin
      check_range(ref_x[k] - ref_q[k]);
      energy += (ref_x[k] - ref_q[k]) * (ref_x[k] - ref_q[k]);
    end
    ref_energy4 = energy;
    r.flags = {energy > longint'(thresh_cfg[pad]), 1'b1};
    count_pair++;
    if (r.flags[1]) begin
      count_unresolved++;
    end
    return r;
  endfunction

  // stimulus functions
  function automatic int clamp_sample(input longint value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return int'(value);
  endfunction

  function automatic int noise(input int span);
    return int'($urandom_range(2 * span)) - span;
  endfunction

  function automatic window_t make_window(input int kind);
    window_t w;
    int      pad;
    int      shape;
    int      phase;
    int      amp;
    int      shape_b;
    int      phase_b;
    int      amp_b;
    int      value;
    pad = int'($urandom_range(PADS - 1));
    if ((kind == 1 || kind == 2) && $urandom_range(1) == 0) begin
      pad = 8 + int'($urandom_range(3));
    end
    if (pad_force >= 0) begin
      pad = pad_force + int'($urandom_range(3));
    end
    shape = int'($urandom_range(1));
    phase = int'($urandom_range(PHASES - 1));
    amp = int'($urandom_range(4000));
    shape_b = int'($urandom_range(1));
    phase_b = int'($urandom_range(PHASES - 1));
    amp_b = int'($urandom_range(4000));
    w.pad = 4'(pad);
    w.ts = 16'($urandom);
    for (int k = 0; k < POINTS; k++) begin
      case (kind)
        0: value = int'($urandom_range(4095)) - 2048;
        1: value = clamp_sample((longint'(amp) * tpl[pad][shape][phase][k]) >>> 15) + noise(8);
        2: value = clamp_sample(((longint'(amp) * tpl[pad][shape][phase][k]) >>> 15) + ((longint'(amp_b) * tpl[pad][shape_b][phase_b][k]) >>> 15) + noise(30));
        3: value = noise(20);
        4: value = -int'($urandom_range(2048));
        default: value = clamp_sample(longint'(tpl[pad][shape][phase][k]) >>> 4);
      endcase
      w.samples[SAMPLE_W*k +: SAMPLE_W] = SAMPLE_W'(clamp_sample(longint'(value)));
    end
    return w;
  endfunction

  function automatic logic [SAMPLE_W-1:0] peak_of(input logic [POINTS*SAMPLE_W-1:0] samples);
    logic signed [SAMPLE_W-1:0] peak;
    peak = samples[SAMPLE_W-1:0];
    for (int k = 1; k < POINTS; k++) begin
      if ($signed(samples[SAMPLE_W*k +: SAMPLE_W]) > peak) begin
        peak = samples[SAMPLE_W*k +: SAMPLE_W];
      end
    end
    return peak;
  endfunction

  // unit-norm pulse shapes, so that a fit subtracts the least-squares pulse
  function automatic real pulse_point(input real tau, input int f, input int k);
    real t;
    t = (real'(k) - 2.0 + real'(f) / 8.0) / tau;
    return (t <= 0.0) ? 0.0 : t * t * $exp(-t);
  endfunction

  function automatic real pulse_norm(input real tau, input int f);
    real sum;
    sum = 0.0;
    for (int k = 0; k < POINTS; k++) begin
      sum += pulse_point(tau, f, k) * pulse_point(tau, f, k);
    end
    return $sqrt(sum);
  endfunction

  // templates: random, pulse shaped, tied phases and extremes
  function automatic void make_templates();
    real tau;
    for (int p = 0; p < PADS; p++) begin
      for (int h = 0; h < 2; h++) begin
        tau = 1.0 + 0.8 * h + 0.1 * p;
        for (int f = 0; f < PHASES; f++) begin
          for (int k = 0; k < POINTS; k++) begin
            if (p < 8) begin
              tpl[p][h][f][k] = 16'($urandom);
            end else if (p < 12) begin
              tpl[p][h][f][k] = 16'($rtoi(32700.0 * pulse_point(tau, f, k) / pulse_norm(tau, f)));
            end else if (p < 14) begin
              tpl[p][h][f][k] = (f < 2 || f == 5) ? tpl[p][h][0][k] : 16'($urandom_range(255));
              if (f == 0) begin
                tpl[p][h][f][k] = 16'($urandom);
              end
            end else if (p == 14) begin
              tpl[p][h][f][k] = (h == 0) ? 16'h0000 : (((k + f) % 3 == 0) ? 16'h8000 : 16'h7fff);
            end else begin
              tpl[p][h][f][k] = 16'($urandom_range(32767));
            end
          end
        end
      end
    end
  endfunction

  function automatic void make_config(input int mode);
    for (int p = 0; p < PADS; p++) begin
      case (mode)
        0: thresh_cfg[p] = 32'hffff_ffff;
        1: thresh_cfg[p] = 32'h0000_0000;
        default: begin
          case ($urandom_range(5))
            0: thresh_cfg[p] = 32'hffff_ffff;
            1: thresh_cfg[p] = 32'h0000_0000;
            default: thresh_cfg[p] = 32'($urandom_range(32'hffff_ffff)) >> $urandom_range(30, 2);
          endcase
        end
      endcase
      case ($urandom_range(5))
        0: switch_cfg[p] = 16'sh8000;
        1: switch_cfg[p] = 16'sh7fff;
        2: switch_cfg[p] = 16'(int'($urandom_range(40)) - 20);
        default: switch_cfg[p] = 16'(int'($urandom_range(2200)) - 200);
      endcase
    end
  endfunction

  // thresholds of the pulse pads at the median last energy of their pairs
  function automatic void pick_resolving_thresholds();
    window_t w;
    result_t r;
    longint  last [$];
    for (int p = 8; p < 12; p++) begin
      last.delete();
      for (int n = 0; n < 64; n++) begin
        pad_force = p;
        w = make_window(2);
        w.pad = 4'(p);
        thresh_cfg[p] = '0;
        r = ref_window(w);
        last.push_back(ref_energy4);
      end
      last.sort();
      thresh_cfg[p] = (last[32] < 64'h1_0000_0000) ? 32'(last[32]) : 32'hffff_ffff;
    end
    pad_force = -1;
  endfunction

  // window source standing in for the loader
  window_t source [$];
  result_t expected [$];
  int      gap_percent = 0;
  int      ready_percent = 100;
  int      enable_percent = 100;
  int      bist_percent = 0;
  int      bist_left = 0;
  int      checked = 0;
  int      mismatches = 0;
  int      dropped = 0;
  longint  last_result = -1;
  int      interval_min;
  int      interval_max;
  int      interval_count;

  always @(posedge clk) begin
    if (win_valid && win_ready) begin
      expected.push_back(ref_window(source.pop_front()));
    end
    if (bist_run) begin
      dropped += expected.size() + source.size();
      expected.delete();
      source.delete();
      win_valid <= 1'b0;
    end else if (!(win_valid && !win_ready) && source.size() > 0 && int'($urandom_range(99)) >= gap_percent) begin
      win_valid <= 1'b1;
      win_pad <= source[0].pad;
      win_ts <= source[0].ts;
      win_samples <= source[0].samples;
      win_peak <= peak_of(source[0].samples);
    end else if (!(win_valid && !win_ready)) begin
      win_valid <= 1'b0;
    end
  end

  // result check and spacing
  logic bist_seen = 1'b0;

  // the read register clears one cycle into the self-test, where the partition gates the macro
  always @(posedge clk) begin
    bist_seen <= bist_run;
    if (bist_run && (fit_valid || win_ready || (bist_seen && tpl_read))) begin
      mismatches++;
      $display("ERROR cycle %0d: handshake or read under self-test", cycle);
    end
    if (fit_valid && fit_ready) begin
      result_t got;
      got = {fit_pad, fit_ts, fit_phase1, fit_amp1, fit_phase2, fit_amp2, fit_flags};
      if (expected.size() == 0) begin
        mismatches++;
        $display("ERROR cycle %0d: result without a window", cycle);
      end else begin
        result_t want;
        want = expected.pop_front();
        checked++;
        if (got !== want) begin
          mismatches++;
          if (mismatches < 10) begin
            $display("ERROR cycle %0d: pad %0d ts %h got %0d/%0d %0d/%0d %b want %0d/%0d %0d/%0d %b", cycle, want.pad, want.ts,
                     got.phase1, got.amp1, got.phase2, got.amp2, got.flags, want.phase1, want.amp1, want.phase2, want.amp2, want.flags);
          end
        end
      end
      if (last_result >= 0) begin
        interval_min = (int'(cycle - last_result) < interval_min) ? int'(cycle - last_result) : interval_min;
        interval_max = (int'(cycle - last_result) > interval_max) ? int'(cycle - last_result) : interval_max;
        interval_count++;
      end
      last_result <= cycle;
    end
  end

  // random handshake, enable and self-test
  always @(posedge clk) begin
    fit_ready <= int'($urandom_range(99)) < ready_percent;
    if (enable_percent < 100) begin
      enable <= int'($urandom_range(99)) < enable_percent;
    end
    if (bist_left > 0) begin
      bist_left <= bist_left - 1;
      bist_run <= bist_left > 1;
    end else if (int'($urandom_range(9999)) < bist_percent) begin
      bist_left <= int'($urandom_range(20, 1));
      bist_run <= 1'b1;
    end
  end

  task automatic load_templates();
    for (int a = 0; a < 512; a++) begin
      @(negedge clk);
      load_active = 1'b1;
      load_addr = 9'(a);
      for (int j = 0; j < 4; j++) begin
        load_a[16*j +: 16] = tpl[a >> 5][(a >> 4) & 1][j][a & 15];
        load_b[16*j +: 16] = tpl[a >> 5][(a >> 4) & 1][4+j][a & 15];
      end
    end
    @(negedge clk);
    load_active = 1'b0;
  endtask

  task automatic drain();
    while (source.size() > 0 || expected.size() > 0 || busy || fit_valid || bist_run) begin
      @(posedge clk);
    end
    repeat (PASS_CYCLES) @(posedge clk);
  endtask

  task automatic run_phase(input string name, input int count, input int kind, input int expect_interval);
    interval_min = 1 << 30;
    interval_max = 0;
    interval_count = 0;
    last_result = -1;
    for (int n = 0; n < count; n++) begin
      while (source.size() > 3) begin
        @(posedge clk);
      end
      source.push_back(make_window(kind < 0 ? int'($urandom_range(5)) : kind));
    end
    drain();
    $display("%-12s L=%0d windows %0d checked %0d mismatches %0d spacing %0d..%0d over %0d", name, LANE_COUNT, count, checked,
             mismatches, interval_min, interval_max, interval_count);
    if (expect_interval > 0 && (interval_min != expect_interval || interval_max != expect_interval)) begin
      mismatches++;
      $display("ERROR %s: spacing %0d..%0d, expected %0d", name, interval_min, interval_max, expect_interval);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("windows=%d", windows_per_phase));
    void'($urandom(seed));
    make_templates();
    make_config(0);
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    load_templates();

    // sustained clean stream
    @(negedge clk);
    enable = 1'b1;
    run_phase("clean", windows_per_phase, 1, PASS_CYCLES);

    // sustained pairs
    make_config(1);
    run_phase("pair", windows_per_phase / 2, 2, 4 * PASS_CYCLES);

    // mixed thresholds and shapes
    make_config(2);
    run_phase("mixed", windows_per_phase, -1, 0);

    // gaps and back pressure
    gap_percent = 30;
    ready_percent = 40;
    make_config(2);
    run_phase("stalls", windows_per_phase, -1, 0);

    // enable toggling
    enable_percent = 70;
    run_phase("enable", windows_per_phase, -1, 0);
    enable_percent = 100;
    @(negedge clk);
    enable = 1'b1;

    // new templates and pads
    @(negedge clk);
    enable = 1'b0;
    repeat (4) @(posedge clk);
    make_templates();
    make_config(2);
    load_templates();
    @(negedge clk);
    enable = 1'b1;
    gap_percent = 0;
    ready_percent = 90;
    run_phase("reload", windows_per_phase, -1, 0);

    // resolvable pairs on the pulse pads
    @(negedge clk);
    enable = 1'b0;
    repeat (4) @(posedge clk);
    pick_resolving_thresholds();
    @(negedge clk);
    enable = 1'b1;
    pad_force = 8;
    run_phase("resolve", windows_per_phase, 2, 0);
    pad_force = -1;

    // self-test aborts
    bist_percent = 15;
    ready_percent = 30;
    run_phase("abort", windows_per_phase, -1, 0);
    bist_percent = 0;
    repeat (30) @(posedge clk);
    ready_percent = 100;
    run_phase("after", windows_per_phase / 4, -1, 0);

    $display("coverage: single %0d pair %0d resolved %0d clamp %0d zero %0d high shape %0d shape change %0d dropped %0d", count_single,
             count_pair, count_pair - count_unresolved, count_clamp, count_zero, count_shape_high, count_shape_change, dropped);
    if (count_range != 0) begin
      $display("ERROR %0d reference values outside 16 bits", count_range);
      mismatches++;
    end
    if (mismatches == 0) begin
      $display("PASS L=%0d: %0d results checked", LANE_COUNT, checked);
    end else begin
      $display("FAIL L=%0d: %0d mismatches in %0d results", LANE_COUNT, mismatches, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1s;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
