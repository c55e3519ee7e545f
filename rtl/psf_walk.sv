// Walk correction. One fit result is taken at a time and its pulses are handled one
// after the other: the amplitude byte picks a bin, the table word is read (an odd
// bin below 31 needs the next word too), the correction is interpolated over five
// register stages and subtracted from the raw time. Configuration accesses to the
// table use the port in every cycle the unit does not read it. Registers are
// clocked only in the cycles that can load them.
module psf_walk
  import psf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiet,
  input  logic [1:0]  part_id,

  // fit result
  input  logic        fit_valid,
  output logic        fit_ready,
  input  logic [3:0]  fit_pad,
  input  logic [15:0] fit_ts,
  input  logic [2:0]  fit_phase1,
  input  logic [12:0] fit_amp1,
  input  logic [2:0]  fit_phase2,
  input  logic [12:0] fit_amp2,
  input  logic [1:0]  fit_flags,

  // result word
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,

  // configuration access
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_grant,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  // walk table port
  output logic        walk_men,
  output logic        walk_wen,
  output logic        walk_ren,
  output logic [7:0]  walk_addr,
  output logic [31:0] walk_din,
  input  logic [31:0] walk_dout
);

  localparam logic [3:0] STEP_READ1 = 4'd0;
  localparam logic [3:0] STEP_READ2 = 4'd1;
  localparam logic [3:0] STEP_LOW = 4'd3;
  localparam logic [3:0] STEP_HIGH = 4'd4;
  localparam logic [3:0] STEP_TIME = 4'd9;
  localparam logic [3:0] STEP_PUSH = 4'd10;

  logic                busy;
  logic                second;
  logic [3:0]          step;
  logic [3:0]          pad;
  logic [15:0]         ts;
  logic [2:0]          phase2;
  logic [7:0]          amp_byte1;
  logic [7:0]          amp_byte2;
  logic [1:0]          flags;
  logic [TIME_W-1:0]   time1;
  logic [TIME_W-1:0]   time2;
  logic                accept;
  logic                next_pulse;
  logic [7:0]          amp_byte;
  logic [2:0]          phase;
  logic [4:0]          bin;
  logic                two_reads;
  logic                walk_read;
  logic [7:0]          read_addr;
  logic [31:0]         capture;
  logic signed [15:0]  lower;
  logic signed [15:0]  upper;
  logic signed [16:0]  slope;
  logic signed [15:0]  base;
  logic signed [18:0]  slope_wide;
  logic signed [18:0]  slope_once;
  logic signed [18:0]  slope_twice;
  logic signed [18:0]  partial;
  logic signed [18:0]  slope_four;
  logic signed [19:0]  product;
  logic signed [18:0]  scaled_base;
  logic signed [20:0]  scaled_sum;
  logic signed [17:0]  correction;
  logic [TIME_W-1:0]   raw_time;
  logic [TIME_W-1:0]   pulse_time;
  logic                cfg_stage1;
  logic                cfg_stage2;
  logic                port_load;
  logic                capture_load;
  logic                pulse_load;
  logic                time_load;
  logic                intake_clk;
  logic                pulse_clk;
  logic                port_clk;
  logic                capture_clk;
  logic                work_clk;
  logic                time_clk;

  function automatic logic [7:0] amp8(input logic [12:0] amplitude);
    if (amplitude[12])
      return 8'hFF;
    else
      return amplitude[11:4];
  endfunction

  // fit result intake
  assign fit_ready = ~busy;
  assign accept = fit_valid & ~busy;

  psf_clock_gate u_intake_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    pad <= fit_pad;
    ts <= fit_ts;
    phase2 <= fit_phase2;
    amp_byte1 <= amp8(fit_amp1);
    amp_byte2 <= fit_flags[0] ? amp8(fit_amp2) : 8'd0;
    flags <= fit_flags;
  end

  // pulse in work, kept in flops so that no select sits in front of the arithmetic
  assign pulse_load = accept | next_pulse;

  psf_clock_gate u_pulse_gate (
    .clk        (clk),
    .enable     (pulse_load),
    .test_enable(scan_en),
    .gated_clk  (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (accept) begin
      amp_byte <= amp8(fit_amp1);
      phase <= fit_phase1;
    end else begin
      amp_byte <= amp_byte2;
      phase <= phase2;
    end
  end

  // pulse sequence
  assign next_pulse = busy & (step == STEP_TIME) & ~second & flags[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second <= 1'b0;
      step <= STEP_READ1;
    end else if (quiet) begin
      busy <= 1'b0;
      second <= 1'b0;
      step <= STEP_READ1;
    end else if (accept) begin
      busy <= 1'b1;
      second <= 1'b0;
      step <= STEP_READ1;
    end else if (busy) begin
      if (step == STEP_TIME) begin
        if (next_pulse) begin
          second <= 1'b1;
          step <= STEP_READ1;
        end else begin
          step <= STEP_PUSH;
        end
      end else if (step == STEP_PUSH) begin
        if (result_ready) begin
          busy <= 1'b0;
          step <= STEP_READ1;
        end
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // bin of the current pulse
  assign bin = amp_byte[7:3];
  assign two_reads = bin[0] & (bin != 5'd31);

  // table port, the walk unit first
  assign walk_read = busy & ((step == STEP_READ1) | ((step == STEP_READ2) & two_reads));
  assign read_addr = {pad, bin[4:1] + {3'd0, step == STEP_READ2}};
  assign cfg_grant = cfg_req & ~walk_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      walk_men <= 1'b0;
    else
      walk_men <= walk_read | cfg_grant;
  end

  // The port registers matter only in a cycle with the memory enabled.
  assign port_load = walk_read | cfg_grant;

  psf_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_load),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    walk_wen <= cfg_grant & cfg_write;
    walk_addr <= walk_read ? read_addr : cfg_addr;
    walk_din <= cfg_wdata;
  end

  assign walk_ren = ~walk_wen;

  // capture at the macro outputs
  // The memory's output changes only after a cycle in which it is enabled, so
  // the capture register loads in the cycle after each one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_load <= 1'b0;
    else
      capture_load <= walk_men;
  end

  psf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_load),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= walk_dout;
  end

  // interpolation registers, clocked while a result is in work
  psf_clock_gate u_work_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .gated_clk  (work_clk)
  );

  // bin values, bin 31 keeps its own value as the upper one
  always_ff @(posedge work_clk) begin
    if (busy && step == STEP_LOW) begin
      lower <= bin[0] ? capture[31:16] : capture[15:0];
      upper <= capture[31:16];
    end

    if (busy && step == STEP_HIGH && two_reads)
      upper <= capture[15:0];
  end

  // interpolation
  // The fraction has three bits, so the product is two additions of shifted
  // slopes. The rounding and the base are folded into one addition: the base
  // scaled by eight with 4 in its low bits, then a shift by three.
  assign slope_wide = {{2{slope[16]}}, slope};
  assign slope_once = amp_byte[0] ? slope_wide : 19'sd0;
  assign slope_twice = amp_byte[1] ? (slope_wide <<< 1) : 19'sd0;
  assign scaled_base = {base, 3'b100};
  assign scaled_sum = {product[19], product} + {{2{scaled_base[18]}}, scaled_base};

  always_ff @(posedge work_clk) begin
    slope <= upper - lower;
    base <= lower;
    partial <= slope_once + slope_twice;
    slope_four <= amp_byte[2] ? (slope_wide <<< 2) : 19'sd0;
    product <= partial + slope_four;
    correction <= scaled_sum[20:3];
  end

  // corrected time
  assign raw_time = {ts, phase, 1'b0};
  assign pulse_time = raw_time - {{(TIME_W-18){correction[17]}}, correction};

  assign time_load = accept | (busy & (step == STEP_TIME));

  psf_clock_gate u_time_gate (
    .clk        (clk),
    .enable     (time_load),
    .test_enable(scan_en),
    .gated_clk  (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (accept)
      time2 <= '0;
    else if (busy && step == STEP_TIME && second)
      time2 <= pulse_time;

    if (busy && step == STEP_TIME && !second)
      time1 <= pulse_time;
  end

  // result word
  assign result_valid = busy & (step == STEP_PUSH);
  assign result_data = {flags, amp_byte2, amp_byte1, time2, time1, part_id, pad};

  // configuration return, read data three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_stage1 <= 1'b0;
      cfg_stage2 <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_stage1 <= cfg_grant;
      cfg_stage2 <= cfg_stage1;
      cfg_done <= cfg_stage2;
    end
  end

  assign cfg_rdata = capture;

endmodule
