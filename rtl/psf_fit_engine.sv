// Fit engine of one partition. Each pass correlates the sixteen targets with the
// eight template phases in LANE_COUNT lanes, picks the best phase, rebuilds the
// pulse from the lanes' kept points and sums the residual energy. A pass takes
// 144 / LANE_COUNT + 10 cycles. The first template word of every possible next
// pass is read before the threshold compare, so the compare only selects.
module psf_fit_engine
  import psf_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // control
  input  logic                                enable,
  input  logic                                bist_run,
  output logic                                busy,

  // windows from the loader
  input  logic                                win_valid,
  output logic                                win_ready,
  input  logic [3:0]                          win_pad,
  input  logic [15:0]                         win_ts,
  input  logic [POINTS*SAMPLE_W-1:0]          win_samples,
  input  logic [SAMPLE_W-1:0]                 win_peak,

  // pad configuration
  input  logic [PADS-1:0][THRESH_W-1:0]       thresh,
  input  logic [PADS-1:0][TARGET_W-1:0]       switch_level,

  // template macros
  output logic                                tpl_read_a,
  output logic                                tpl_read_b,
  output logic [8:0]                          tpl_addr,
  input  logic [63:0]                         tpl_a_dout,
  input  logic [63:0]                         tpl_b_dout,

  // fit results
  output logic                                fit_valid,
  input  logic                                fit_ready,
  output logic [3:0]                          fit_pad,
  output logic [15:0]                         fit_ts,
  output logic [2:0]                          fit_phase1,
  output logic [AMP_W-1:0]                    fit_amp1,
  output logic [2:0]                          fit_phase2,
  output logic [AMP_W-1:0]                    fit_amp2,
  output logic [1:0]                          fit_flags
);

  localparam int HALVES = PHASES / LANE_COUNT;
  localparam int GROUPS = POINTS / LANE_COUNT;
  localparam int CORR_STEPS = PHASES * POINTS / LANE_COUNT;
  localparam int PASS_STEPS = CORR_STEPS + GROUPS + 10;
  localparam int CORR_W = TARGET_W + TEMPLATE_W + 4;
  localparam int STEP_W = 6;
  localparam int GROUP_W = 2;
  localparam int WORD_PHASES = 4;

  // pass steps, counted from the cycle after the last decision
  localparam logic [STEP_W-1:0] LAST_ADDRESS = STEP_W'(CORR_STEPS - 3);
  localparam logic [STEP_W-1:0] LAST_OPERAND = STEP_W'(CORR_STEPS);
  localparam logic [STEP_W-1:0] FIRST_PULSE = STEP_W'(CORR_STEPS + 4);
  localparam logic [STEP_W-1:0] LAST_PULSE = STEP_W'(CORR_STEPS + GROUPS + 3);
  localparam logic [STEP_W-1:0] FETCH_LOW = STEP_W'(PASS_STEPS - 5);
  localparam logic [STEP_W-1:0] FETCH_HIGH = STEP_W'(PASS_STEPS - 4);
  localparam logic [STEP_W-1:0] FETCH_WINDOW = STEP_W'(PASS_STEPS - 3);
  localparam logic [STEP_W-1:0] CATCH_LOW = STEP_W'(PASS_STEPS - 2);
  localparam logic [STEP_W-1:0] DECIDE = STEP_W'(PASS_STEPS - 1);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    START,
    RUN,
    DELIVER
  } state_t;

  typedef enum logic [1:0] {
    FIRST_LOW,
    FIRST_HIGH,
    FIRST_PIN
  } first_t;

  // control state
  state_t                state;
  logic [STEP_W-1:0]     step;
  logic [1:0]            pass;
  first_t                first_source;
  logic                  window_fetched;
  logic                  win_ready_q;
  logic                  read_a_pending;
  logic                  read_b_pending;

  // window registers
  logic [3:0]            pad;
  logic [15:0]           ts;
  logic [THRESH_W-1:0]   thresh_sel;
  logic [TARGET_W-1:0]   switch_sel;
  logic                  shape_cur;
  logic                  shape1;
  logic                  shape2;
  logic                  shape2_next;
  logic signed [SAMPLE_W-1:0] sample [POINTS];
  logic signed [TARGET_W-1:0] target [POINTS];

  // pass results
  logic [2:0]            phase_cur;
  logic [AMP_W-1:0]      amp_cur;
  logic [2:0]            phase1_kept;
  logic [AMP_W-1:0]      amp1_kept;
  logic                  result_valid;

  // template words
  logic [63:0]           pin_a;
  logic [63:0]           pin_b;
  logic [PHASES-1:0][TEMPLATE_W-1:0]     pin_phase;
  logic [LANE_COUNT-1:0][TEMPLATE_W-1:0] hold_low;
  logic [LANE_COUNT-1:0][TEMPLATE_W-1:0] hold_high;

  // lane operands and pipeline controls
  logic signed [TARGET_W-1:0] multiplicand;
  logic                  operand_corr;
  logic                  operand_first;
  logic                  operand_half;
  logic                  operand_last;
  logic                  operand_pulse;
  logic [GROUP_W-1:0]    operand_group;
  logic                  stage_corr;
  logic                  stage_first;
  logic                  stage_half;
  logic                  stage_last;
  logic                  stage_pulse;
  logic [GROUP_W-1:0]    stage_group;
  logic                  select_start;
  logic                  residual_valid;
  logic                  residual_first;

  // lane results
  logic [PHASES-1:0][CORR_W-1:0]                    correlation_all;
  logic [PHASES-1:0][POINTS-1:0][TEMPLATE_W-1:0]    kept_all;
  logic [LANE_COUNT-1:0][TARGET_W-1:0]              residual_all;
  logic [LANE_COUNT-1:0][TARGET_W-1:0]              next_all;
  logic                  pick_valid;
  logic [2:0]            pick_phase;
  logic [AMP_W-1:0]      pick_amp;
  logic [ENERGY_W-1:0]   energy;

  // decision signals
  logic                  window_open;
  logic                  window_shape;
  logic                  decide;
  logic                  energy_high;
  logic                  window_done;
  logic                  output_free;
  logic                  emit;
  logic                  take;
  logic                  proceed;
  logic                  shape_next;
  logic                  read_next;
  logic                  read_high;
  logic                  read_a_next;
  logic                  read_b_next;
  logic [8:0]            address_next;
  logic                  window_fetch;
  logic                  load_corr;
  logic                  load_pulse;
  logic [STEP_W-1:0]     operand_index;
  logic [3:0]            operand_point;
  logic                  operand_half_now;
  logic [GROUP_W-1:0]    pulse_group;
  logic [2:0]            best_sel;
  logic [AMP_W-1:0]      amp_sel;

  // window shape from the loader's peak
  assign window_open = enable && win_valid && !bist_run;
  assign window_shape = $signed({{(TARGET_W-SAMPLE_W){win_peak[SAMPLE_W-1]}}, win_peak}) >= $signed(switch_level[win_pad]);

  // threshold compare and next-pass select
  assign decide = (state == RUN) && (step == DECIDE);
  assign energy_high = energy > ENERGY_W'(thresh_sel);
  assign window_done = (pass == 2'd3) || ((pass == 2'd0) && !energy_high);
  assign output_free = !result_valid || fit_ready;
  assign emit = ((decide && window_done) || (state == DELIVER)) && output_free;
  assign take = (decide && window_done && output_free && window_fetched && window_open) || ((state == START) && window_open);
  assign proceed = decide && !window_done;

  always_comb begin
    case (pass)
      2'd0: shape_next = shape2_next;
      2'd1: shape_next = shape1;
      default: shape_next = shape2;
    endcase
  end

  // template read schedule
  always_comb begin
    read_next = 1'b0;
    address_next = tpl_addr;
    window_fetch = 1'b0;
    if ((state == IDLE) && window_open) begin
      read_next = 1'b1;
      address_next = {win_pad, window_shape, 4'd0};
    end
    if ((state == RUN) && (step <= LAST_ADDRESS)) begin
      read_next = 1'b1;
      address_next = {pad, shape_cur, step[3:0] + 4'd2};
    end
    if ((state == RUN) && (step == FETCH_LOW) && (pass != 2'd3)) begin
      read_next = 1'b1;
      address_next = {pad, 1'b0, 4'd0};
    end
    if ((state == RUN) && (step == FETCH_HIGH) && (pass != 2'd3)) begin
      read_next = 1'b1;
      address_next = {pad, 1'b1, 4'd0};
    end
    if ((state == RUN) && (step == FETCH_WINDOW) && ((pass == 2'd0) || (pass == 2'd3)) && window_open) begin
      read_next = 1'b1;
      address_next = {win_pad, window_shape, 4'd0};
      window_fetch = 1'b1;
    end
    if (proceed) begin
      read_next = 1'b1;
      address_next = {pad, shape_next, 4'd1};
    end
    if (take) begin
      read_next = 1'b1;
      address_next = {win_pad, window_shape, 4'd1};
    end
  end

  // Each read enables only the macro whose word the lanes take. The step reads
  // that land in the second half carry phases 4 to 7 from u_tpl_b, and every
  // other read carries phases 0 to 3 from u_tpl_a. With a single half every
  // read needs both.
  assign read_high = (state == RUN) && (step >= STEP_W'(POINTS - 2)) && (step <= LAST_ADDRESS);
  assign read_a_next = read_next && ((HALVES == 1) || !read_high);
  assign read_b_next = read_next && ((HALVES == 1) || read_high);

  // The address has no reset, because the wrapper holds the macro off in reset.
  always_ff @(posedge clk) begin
    tpl_addr <= address_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_read_a <= 1'b0;
      tpl_read_b <= 1'b0;
      read_a_pending <= 1'b0;
      read_b_pending <= 1'b0;
    end else begin
      tpl_read_a <= read_a_next && !bist_run;
      tpl_read_b <= read_b_next && !bist_run;
      read_a_pending <= tpl_read_a;
      read_b_pending <= tpl_read_b;
    end
  end

  // capture at the macro pins, each on its own macro's read
  logic pin_a_clk;
  logic pin_b_clk;

  psf_clock_gate u_pin_a_gate (
    .clk        (clk),
    .enable     (read_a_pending),
    .test_enable(scan_en),
    .gated_clk  (pin_a_clk)
  );

  psf_clock_gate u_pin_b_gate (
    .clk        (clk),
    .enable     (read_b_pending),
    .test_enable(scan_en),
    .gated_clk  (pin_b_clk)
  );

  always_ff @(posedge pin_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_a <= '0;
    end else begin
      pin_a <= tpl_a_dout;
    end
  end

  always_ff @(posedge pin_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_b <= '0;
    end else begin
      pin_b <= tpl_b_dout;
    end
  end

  for (genvar f = 0; f < WORD_PHASES; f++) begin : g_pin_phase
    assign pin_phase[f] = pin_a[TEMPLATE_W*f +: TEMPLATE_W];
    assign pin_phase[WORD_PHASES+f] = pin_b[TEMPLATE_W*f +: TEMPLATE_W];
  end

  // The first words of the next pass on either shape are caught here. The next
  // window's first word is read last and stays in the pin register until the
  // second read of the next pass lands.
  logic hold_low_clk;
  logic hold_high_clk;
  logic hold_low_load;
  logic hold_high_load;

  assign hold_low_load = (state == RUN) && (step == CATCH_LOW) && (pass != 2'd3);
  assign hold_high_load = decide && (pass != 2'd3);

  psf_clock_gate u_hold_low_gate (
    .clk        (clk),
    .enable     (hold_low_load),
    .test_enable(scan_en),
    .gated_clk  (hold_low_clk)
  );

  psf_clock_gate u_hold_high_gate (
    .clk        (clk),
    .enable     (hold_high_load),
    .test_enable(scan_en),
    .gated_clk  (hold_high_clk)
  );

  always_ff @(posedge hold_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_low <= '0;
    end else begin
      hold_low <= pin_phase[LANE_COUNT-1:0];
    end
  end

  always_ff @(posedge hold_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_high <= '0;
    end else begin
      hold_high <= pin_phase[LANE_COUNT-1:0];
    end
  end

  // engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      pass <= '0;
      first_source <= FIRST_PIN;
      window_fetched <= 1'b0;
      win_ready_q <= 1'b0;
    end else if (bist_run) begin
      state <= IDLE;
      step <= '0;
      pass <= '0;
      window_fetched <= 1'b0;
      win_ready_q <= 1'b0;
    end else begin
      // the window is copied at the decision, and the loader holds it until this handshake
      win_ready_q <= take;

      if ((state == RUN) && (step == FETCH_WINDOW)) begin
        window_fetched <= window_fetch;
      end

      case (state)
        IDLE: begin
          if (window_open) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= START;
        end
        START: begin
          state <= IDLE;
        end
        RUN: begin
          step <= step + 1'b1;
          if (decide) begin
            state <= output_free ? IDLE : DELIVER;
          end
        end
        default: begin
          if (output_free) begin
            state <= IDLE;
          end
        end
      endcase

      if (proceed) begin
        state <= RUN;
        step <= '0;
        pass <= pass + 1'b1;
        first_source <= shape_next ? FIRST_HIGH : FIRST_LOW;
      end

      if (take) begin
        state <= RUN;
        step <= '0;
        pass <= '0;
        first_source <= FIRST_PIN;
      end
    end
  end

  // window and pass registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad <= '0;
      ts <= '0;
      thresh_sel <= '0;
      switch_sel <= '0;
      shape_cur <= 1'b0;
      shape1 <= 1'b0;
      shape2 <= 1'b0;
      phase1_kept <= '0;
      amp1_kept <= '0;
    end else begin
      if (take) begin
        pad <= win_pad;
        ts <= win_ts;
        thresh_sel <= thresh[win_pad];
        switch_sel <= switch_level[win_pad];
        shape_cur <= window_shape;
        shape1 <= window_shape;
      end

      if (proceed) begin
        shape_cur <= shape_next;
      end

      if (proceed && (pass == 2'd0)) begin
        shape2 <= shape2_next;
      end

      if (decide && !pass[0]) begin
        phase1_kept <= phase_cur;
        amp1_kept <= amp_cur;
      end
    end
  end

  // window samples
  logic sample_clk;

  psf_clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < POINTS; k++) begin
        sample[k] <= '0;
      end
    end else begin
      for (int k = 0; k < POINTS; k++) begin
        sample[k] <= win_samples[SAMPLE_W*k +: SAMPLE_W];
      end
    end
  end

  // targets, one gated group per pulse step
  for (genvar g = 0; g < GROUPS; g++) begin : g_target
    logic group_clk;
    logic group_load;

    assign group_load = take || (stage_pulse && (stage_group == GROUP_W'(g)));

    psf_clock_gate u_target_gate (
      .clk        (clk),
      .enable     (group_load),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    for (genvar j = 0; j < LANE_COUNT; j++) begin : g_point
      logic signed [TARGET_W-1:0] value;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (take) begin
          value <= TARGET_W'($signed(win_samples[SAMPLE_W*(LANE_COUNT*g+j) +: SAMPLE_W]));
        end else begin
          value <= next_all[j];
        end
      end

      assign target[LANE_COUNT*g+j] = value;
    end
  end

  // second-pulse shape from the new targets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape2_next <= 1'b0;
    end else begin
      shape2_next <= 1'b0;
      for (int k = 0; k < POINTS; k++) begin
        if (target[k] >= $signed(switch_sel)) begin
          shape2_next <= 1'b1;
        end
      end
    end
  end

  // operand steps
  assign load_corr = (state == RUN) && (step != '0) && (step <= LAST_OPERAND);
  assign operand_index = step - 1'b1;
  assign operand_point = operand_index[3:0];
  assign operand_half_now = (HALVES > 1) && operand_index[4];
  assign load_pulse = (state == RUN) && (step >= FIRST_PULSE) && (step <= LAST_PULSE);
  assign pulse_group = GROUP_W'(step - FIRST_PULSE);
  assign best_sel = pick_valid ? pick_phase : phase_cur;
  assign amp_sel = pick_valid ? pick_amp : amp_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
    end else if (load_corr) begin
      multiplicand <= target[operand_point];
    end else if (load_pulse) begin
      multiplicand <= TARGET_W'(amp_sel);
    end
  end

  // pipeline controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_corr <= 1'b0;
      operand_first <= 1'b0;
      operand_half <= 1'b0;
      operand_last <= 1'b0;
      operand_pulse <= 1'b0;
      operand_group <= '0;
      stage_corr <= 1'b0;
      stage_first <= 1'b0;
      stage_half <= 1'b0;
      stage_last <= 1'b0;
      stage_pulse <= 1'b0;
      stage_group <= '0;
      select_start <= 1'b0;
      residual_valid <= 1'b0;
      residual_first <= 1'b0;
    end else if (bist_run) begin
      operand_corr <= 1'b0;
      operand_pulse <= 1'b0;
      stage_corr <= 1'b0;
      stage_pulse <= 1'b0;
      select_start <= 1'b0;
      residual_valid <= 1'b0;
      residual_first <= 1'b0;
    end else begin
      operand_corr <= load_corr;
      operand_first <= operand_point == 4'd0;
      operand_half <= operand_half_now;
      operand_last <= step == LAST_OPERAND;
      operand_pulse <= load_pulse;
      operand_group <= pulse_group;
      stage_corr <= operand_corr;
      stage_first <= operand_first;
      stage_half <= operand_half;
      stage_last <= operand_last;
      stage_pulse <= operand_pulse;
      stage_group <= operand_group;
      select_start <= stage_corr && stage_last;
      residual_valid <= stage_pulse;
      residual_first <= stage_pulse && (stage_group == '0);
    end
  end

  // lanes
  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    logic [TEMPLATE_W-1:0] first_word;
    logic [TEMPLATE_W-1:0] template_word;
    logic [TEMPLATE_W-1:0] kept_word;
    logic [TEMPLATE_W-1:0] operand_word;
    logic [HALVES-1:0]     keep_shift;
    logic [HALVES-1:0][CORR_W-1:0]                 lane_correlation;
    logic [HALVES-1:0][POINTS-1:0][TEMPLATE_W-1:0] lane_kept;

    always_comb begin
      case (first_source)
        FIRST_LOW: first_word = hold_low[j];
        FIRST_HIGH: first_word = hold_high[j];
        default: first_word = pin_phase[j];
      endcase
    end

    assign template_word = (step == STEP_W'(1)) ? first_word : pin_phase[3'(LANE_COUNT*operand_half_now+j)];
    assign kept_word = kept_all[best_sel][4'(LANE_COUNT*pulse_group+j)];
    assign operand_word = load_pulse ? kept_word : template_word;

    for (genvar h = 0; h < HALVES; h++) begin : g_shift
      assign keep_shift[h] = load_corr && (operand_half_now == 1'(h));
      assign correlation_all[LANE_COUNT*h+j] = lane_correlation[h];
      assign kept_all[LANE_COUNT*h+j] = lane_kept[h];
    end

    psf_fit_lane #(
      .HALVES(HALVES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .operand_load    (load_corr || load_pulse),
      .keep_shift      (keep_shift),
      .operand_in      (operand_word),
      .multiplicand    (multiplicand),
      .accumulate      (stage_corr),
      .accumulate_first(stage_first),
      .accumulate_half (stage_half),
      .form_residual   (stage_pulse),
      .target_point    (target[4'(LANE_COUNT*stage_group+j)]),
      .sample_point    (sample[4'(LANE_COUNT*stage_group+j)]),
      .correlation     (lane_correlation),
      .kept            (lane_kept),
      .residual        (residual_all[j]),
      .next_target     (next_all[j])
    );
  end

  // best phase and amplitude
  psf_fit_select u_select (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (bist_run),
    .start      (select_start),
    .correlation(correlation_all),
    .pick_valid (pick_valid),
    .pick_phase (pick_phase),
    .pick_amp   (pick_amp)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_cur <= '0;
      amp_cur <= '0;
    end else if (pick_valid) begin
      phase_cur <= pick_phase;
      amp_cur <= pick_amp;
    end
  end

  // residual energy
  psf_fit_energy #(
    .LANE_COUNT(LANE_COUNT)
  ) u_energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (bist_run),
    .residual_valid(residual_valid),
    .residual_first(residual_first),
    .residual      (residual_all),
    .energy        (energy)
  );

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      fit_pad <= '0;
      fit_ts <= '0;
      fit_phase1 <= '0;
      fit_amp1 <= '0;
      fit_phase2 <= '0;
      fit_amp2 <= '0;
      fit_flags <= '0;
    end else if (bist_run) begin
      result_valid <= 1'b0;
    end else if (emit) begin
      result_valid <= 1'b1;
      fit_pad <= pad;
      fit_ts <= ts;
      if (pass == 2'd3) begin
        fit_phase1 <= phase1_kept;
        fit_amp1 <= amp1_kept;
        fit_phase2 <= phase_cur;
        fit_amp2 <= amp_cur;
        fit_flags <= {energy_high, 1'b1};
      end else begin
        fit_phase1 <= phase_cur;
        fit_amp1 <= amp_cur;
        fit_phase2 <= '0;
        fit_amp2 <= '0;
        fit_flags <= 2'b00;
      end
    end else if (fit_ready) begin
      result_valid <= 1'b0;
    end
  end

  // results and the window handshake stop at once under self-test
  assign fit_valid = result_valid && !bist_run;
  assign win_ready = win_ready_q && !bist_run;
  assign busy = (state == RUN) || (state == DELIVER);

endmodule
