// Top-level testbench of the pulse-timing back end
module psf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import psf_pkg::*;

  // timing
  localparam int PASS_CYCLES = 144 / LANES + 10;
  localparam int RING_LATENCY = 5;
  localparam int NODE_SPACING = 32;
  localparam int TIMED_LEAD = 75;
  localparam real ALIGN_PHASE_NS = 3.9;
  localparam real RESET_NS = 400.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real RING_DRIVE_NS = 10.0;
  localparam real TCK_DRIVE_NS = 10.0;

  // clock phases, unrelated
  localparam real CLK_PHASE_NS = 0.3;
  localparam real RING_PHASE_NS = 3.1;
  localparam real TCK_PHASE_NS = 17.3;

  // vector limits
  localparam int MAX_CFG = 2048;
  localparam int MAX_WINDOWS = 1024;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h001;
  localparam logic [15:0] REG_THRESH = 16'h010;
  localparam logic [15:0] REG_SWITCH = 16'h020;
  localparam logic [15:0] REG_RESULT_LEVEL = 16'h001;
  localparam logic [15:0] MEM_TPL_A = 16'h000;
  localparam logic [15:0] MEM_TPL_B = 16'h400;
  localparam logic [15:0] MEM_WALK = 16'h800;
  localparam logic [15:0] MEM_NONE = 16'hC00;
  localparam logic [63:0] TOP_ID = 64'h0000_0000_5053_4602;

  // test access port
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1505_3001;
  localparam int STATUS_BITS = 18;

  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef struct {
    int          tag;
    logic [7:0]  header;
    logic [15:0] address;
    logic [63:0] data;
    longint      sent;
  } frame_t;

  typedef struct {
    int          id;
    logic [2:0]  node;
    logic [2:0]  op;
    logic [15:0] address;
    logic [63:0] data;
    bit          read;
    int          tag;
  } request_t;

  typedef struct {
    logic [63:0] data;
    int          beat;
    bit          expect_result;
    logic [63:0] result;
  } beat_t;

  // design ports
  logic                       clk;
  logic                       rst_n;
  logic                       scan_en;
  logic                       test_mode;
  logic [ALL_SCAN_CHAINS-1:0] scan_in;
  wire  [ALL_SCAN_CHAINS-1:0] scan_out;
  logic [63:0]                dig_data [4];
  logic [3:0]                 dig_valid;
  wire  [3:0]                 dig_ready;
  wire  [63:0]                res_data;
  wire                        res_valid;
  logic                       res_ready;
  logic                       ring_clk;
  logic                       ring_rst_n;
  logic [7:0]                 ring_in;
  logic                       ring_in_valid;
  wire  [7:0]                 ring_out;
  wire                        ring_out_valid;
  logic                       tck;
  logic                       trst_n;
  logic                       tms;
  logic                       tdi;
  wire                        tdo;
  wire                        tdo_en;

  psf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dig0_data     (dig_data[0]),
    .dig0_valid    (dig_valid[0]),
    .dig0_ready    (dig_ready[0]),
    .dig1_data     (dig_data[1]),
    .dig1_valid    (dig_valid[1]),
    .dig1_ready    (dig_ready[1]),
    .dig2_data     (dig_data[2]),
    .dig2_valid    (dig_valid[2]),
    .dig2_ready    (dig_ready[2]),
    .dig3_data     (dig_data[3]),
    .dig3_valid    (dig_valid[3]),
    .dig3_ready    (dig_ready[3]),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en)
  );

  // run state
  string  test_name;
  int     seed;
  real    period_ns;
  real    drive_ns;
  int     errors;
  string  first_error;
  longint clk_cycle;
  longint ring_cycle;
  bit     outputs_checked;
  bit     quiet_expected;
  bit     core_reset_checked;
  bit     ending;
  bit     finished;

  // vectors
  logic [95:0] cfg_image [MAX_CFG];
  logic [63:0] beat_image [4 * MAX_WINDOWS];
  logic [63:0] result_image [MAX_WINDOWS];
  logic [31:0] meta_image [9];
  logic [95:0] cfg_words [MAX_CFG];
  int          cfg_count;
  logic [63:0] set_beats [4][4 * MAX_WINDOWS];
  logic [63:0] set_results [4][MAX_WINDOWS];
  int          window_count [4];
  string       set_name;
  int          only_pad;

  // digitizer ports
  beat_t  dig_queue [4][$];
  beat_t  dig_current [4];
  bit     dig_busy [4];
  bit     dig_flush [4];
  int     dig_position [4];
  int     dig_gap_percent [4];
  int     windows_in [4];

  // results
  logic [63:0] expected [4][$];
  longint      result_times [4][$];
  realtime     result_at [4][$];
  logic [63:0] result_words [4][$];
  int          results_checked;
  bit [3:0]    unresolved_sent;
  int          res_ready_percent;
  bit          res_stall;
  int          res_pulse_period;
  int          res_pulse_wait;

  // configuration ring
  frame_t   ring_tx [$];
  frame_t   ring_flight [$];
  frame_t   ring_back [int];
  bit       ring_lost [int];
  int       ring_next_tag;
  bit       ring_tolerant;
  longint   node_last_header [8];
  frame_t   tx_frame;
  int       tx_position;
  frame_t   rx_frame;
  int       rx_length;
  longint   rx_start;
  bit       rx_active;
  request_t ring_requests [$];
  logic [63:0] ring_answers [int];
  bit       ring_finished [int];
  int       ring_next_id;
  int       ring_refusals;
  logic [63:0] shadow [5][64];

  // ring_out around a ring_rst_n release
  bit          release_capture;
  logic [7:0]  release_bytes [$];
  longint      release_edges [$];
  logic [7:0]  release_wanted [$];
  longint      release_wanted_edges [$];

  // timed ring accesses against unresolved results
  realtime clk_rise;
  longint  result_latency;

  // test access port
  tap_state_t tap_state;
  logic [3:0] tap_ir_loaded;
  logic       mbist_run;

  //--------------------------------------------------------------------------
  // checks and reports

  function automatic void fail(string message);
    if (finished)
      return;
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 25)
      $display("%t  ERROR %s", $realtime, message);
    if (errors == 25 && !ending)
      end_run();
  endfunction

  function automatic string result_fields(logic [63:0] word);
    return $sformatf("%h (pad %0d t1 %h t2 %h a1 %0d a2 %0d flags %b)", word, word[5:0],
                     word[25:6], word[45:26], word[53:46], word[61:54], word[63:62]);
  endfunction

  //--------------------------------------------------------------------------
  // vectors

  task automatic load_set(string name);
    int file;
    set_name = name;
    foreach (meta_image[i])
      meta_image[i] = '0;
    file = $fopen({"tests/cases/", name, "_meta.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("vector set %s: tests/cases/%s_meta.hex not found", name, name));
      cfg_count = 0;
      return;
    end
    $fclose(file);
    $readmemh({"tests/cases/", name, "_meta.hex"}, meta_image);
    cfg_count = int'(meta_image[0]);
    if (cfg_count <= 0 || cfg_count > MAX_CFG) begin
      fail($sformatf("vector set %s: no usable tests/cases/%s_meta.hex", name, name));
      cfg_count = 0;
      return;
    end
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_image);
    for (int i = 0; i < cfg_count; i++)
      cfg_words[i] = cfg_image[i];
    for (int k = 0; k < 4; k++) begin
      window_count[k] = int'(meta_image[1 + k]);
      if (window_count[k] > MAX_WINDOWS || int'(meta_image[5 + k]) != window_count[k]) begin
        fail($sformatf("vector set %s: partition %0d has %0d windows and %0d results", name, k,
                       meta_image[1 + k], meta_image[5 + k]));
        window_count[k] = 0;
      end
      if (window_count[k] == 0)
        continue;
      $readmemh($sformatf("tests/cases/%s_win%0d.hex", name, k), beat_image);
      $readmemh($sformatf("tests/cases/%s_res%0d.hex", name, k), result_image);
      for (int i = 0; i < 4 * window_count[k]; i++)
        set_beats[k][i] = beat_image[i];
      for (int i = 0; i < window_count[k]; i++)
        set_results[k][i] = result_image[i];
    end
    $display("vector set %s: %0d configuration frames, windows %0d %0d %0d %0d", name, cfg_count,
             window_count[0], window_count[1], window_count[2], window_count[3]);
  endtask

  //--------------------------------------------------------------------------
  // clocks

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    clk_rise = $realtime;
  end

  always @(posedge ring_clk)
    ring_cycle = ring_cycle + 1;

  task automatic run_clocks();
    fork
      begin
        #(CLK_PHASE_NS);
        forever #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(TCK_PHASE_NS);
        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
      end
    join_none
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // first time after now that lies drive_ns past a rising clk edge
  task automatic clk_slot();
    @(posedge clk);
    #(drive_ns);
  endtask

  //--------------------------------------------------------------------------
  // digitizer ports

  // the window of that number, counting only those on only_pad when it is set
  function automatic int pick_window(int k, int window);
    int seen;
    seen = 0;
    if (only_pad < 0)
      return window % window_count[k];
    for (int i = 0; i < 8 * window_count[k]; i++) begin
      int w;
      w = i % window_count[k];
      if (set_beats[k][4 * w][19:16] == only_pad[3:0]) begin
        if (seen == window)
          return w;
        seen++;
      end
    end
    return window % window_count[k];
  endfunction

  function automatic void queue_beats(int k, int window, int first, int last, bit expect_result);
    int w;
    if (window_count[k] == 0)
      return;
    w = pick_window(k, window);
    for (int b = first; b <= last; b++) begin
      beat_t item;
      item.data = set_beats[k][4 * w + b];
      item.beat = b;
      item.expect_result = expect_result && b == 3;
      item.result = set_results[k][w];
      dig_queue[k].push_back(item);
    end
  endfunction

  function automatic void queue_window(int k, int window);
    queue_beats(k, window, 0, 3, 1'b1);
  endfunction

  function automatic void queue_stream(int windows);
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < windows; w++)
        if (window_count[k] > 0)
          queue_window(k, w);
  endfunction

  // The window in flight at a flush point is cut, and its remaining beats carry no result.
  function automatic void drop_cut_window(int k);
    if (dig_position[k] == 0)
      return;
    if (dig_busy[k]) begin
      dig_current[k].expect_result = 1'b0;
      if (dig_current[k].beat == 3)
        return;
    end
    for (int i = 0; i < dig_queue[k].size(); i++) begin
      dig_queue[k][i].expect_result = 1'b0;
      if (dig_queue[k][i].beat == 3)
        return;
    end
  endfunction

  function automatic void flush_expected();
    for (int k = 0; k < 4; k++) begin
      expected[k].delete();
      drop_cut_window(k);
    end
  endfunction

  // keep only the rest of the window in flight, and take no result from it
  function automatic void trim_digitizers();
    for (int k = 0; k < 4; k++) begin
      int keep;
      keep = 0;
      if (dig_busy[k])
        dig_current[k].expect_result = 1'b0;
      if (!(dig_busy[k] && dig_current[k].beat == 3))
        while (keep < dig_queue[k].size() && (dig_busy[k] || dig_position[k] != 0)) begin
          dig_queue[k][keep].expect_result = 1'b0;
          keep++;
          if (dig_queue[k][keep - 1].beat == 3)
            break;
        end
      while (dig_queue[k].size() > keep)
        void'(dig_queue[k].pop_back());
    end
  endfunction

  function automatic void accept_beat(int k);
    beat_t item;
    item = dig_current[k];
    if (item.beat != dig_position[k])
      fail($sformatf("digitizer %0d: beat %0d sent at window position %0d", k, item.beat,
                     dig_position[k]));
    dig_position[k] = (dig_position[k] + 1) % 4;
    if (item.beat == 3) begin
      windows_in[k]++;
      if (item.expect_result)
        expected[k].push_back(item.result);
    end
    dig_busy[k] = 1'b0;
  endfunction

  task automatic digitizer(int k);
    bit fire;
    int gap;
    gap = 0;
    forever begin
      @(negedge clk);
      fire = dig_valid[k] === 1'b1 && dig_ready[k] === 1'b1;
      @(posedge clk);
      #(drive_ns);
      if (fire) begin
        accept_beat(k);
        if (dig_gap_percent[k] > 0 && $urandom_range(99) < dig_gap_percent[k])
          gap = $urandom_range(4, 1);
      end
      if (dig_flush[k]) begin
        dig_queue[k].delete();
        dig_busy[k] = 1'b0;
        dig_position[k] = 0;
        expected[k].delete();
        dig_flush[k] = 1'b0;
      end
      if (!dig_busy[k]) begin
        if (gap > 0)
          gap--;
        else if (dig_queue[k].size() > 0) begin
          dig_current[k] = dig_queue[k].pop_front();
          dig_busy[k] = 1'b1;
        end
      end
      dig_valid[k] = dig_busy[k];
      if (dig_busy[k])
        dig_data[k] = dig_current[k].data;
    end
  endtask

  function automatic bit digitizers_idle();
    for (int k = 0; k < 4; k++)
      if (dig_busy[k] || dig_queue[k].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++)
      count += expected[k].size();
    return count;
  endfunction

  task automatic wait_digitizers(int limit);
    longint deadline;
    deadline = clk_cycle + limit;
    while (!digitizers_idle()) begin
      if (clk_cycle > deadline) begin
        for (int k = 0; k < 4; k++)
          if (dig_busy[k] || dig_queue[k].size() > 0)
            fail($sformatf("digitizer %0d: %0d beats not taken after %0d cycles (dig%0d_ready %b)",
                           k, dig_queue[k].size() + dig_busy[k], limit, k, dig_ready[k]));
        end_run();
        return;
      end
      @(posedge clk);
    end
  endtask

  // every window sent and every expected result seen
  task automatic wait_drained(int limit);
    longint deadline;
    deadline = clk_cycle + limit;
    while (!digitizers_idle() || outstanding() > 0) begin
      if (clk_cycle > deadline) begin
        for (int k = 0; k < 4; k++) begin
          if (dig_busy[k] || dig_queue[k].size() > 0)
            fail($sformatf("digitizer %0d: %0d beats not taken after %0d cycles", k,
                           dig_queue[k].size() + dig_busy[k], limit));
          if (expected[k].size() > 0)
            fail($sformatf("partition %0d: %0d results missing after %0d cycles, next expected %s",
                           k, expected[k].size(), limit, result_fields(expected[k][0])));
        end
        end_run();
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic int most_windows();
    int most;
    most = 0;
    for (int k = 0; k < 4; k++)
      most = window_count[k] > most ? window_count[k] : most;
    return most;
  endfunction

  function automatic int drain_limit(int windows_per_partition);
    return 2000 + windows_per_partition * 4 * PASS_CYCLES * 2;
  endfunction

  //--------------------------------------------------------------------------
  // result port

  task automatic result_port();
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (res_pulse_period > 0) begin
        res_ready = res_pulse_wait == 0;
        res_pulse_wait = res_ready ? res_pulse_period - 1 : res_pulse_wait - 1;
      end else
        res_ready = !res_stall && ($urandom_range(99) < res_ready_percent);
    end
  endtask

  function automatic void take_result(logic [63:0] word);
    int k;
    k = word[5:4];
    result_times[k].push_back(clk_cycle);
    result_at[k].push_back($realtime);
    result_words[k].push_back(word);
    if (word[63])
      unresolved_sent[k] = 1'b1;
    if (expected[k].size() == 0) begin
      fail($sformatf("partition %0d: unexpected result %s", k, result_fields(word)));
      return;
    end
    if (word !== expected[k][0])
      fail($sformatf("partition %0d result %0d: expected %s got %s", k, result_times[k].size() - 1,
                     result_fields(expected[k][0]), result_fields(word)));
    void'(expected[k].pop_front());
    results_checked++;
  endfunction

  always @(negedge clk) begin
    if (outputs_checked) begin
      if ($isunknown({res_valid, dig_ready}))
        fail($sformatf("unknown control output: res_valid %b dig_ready %b", res_valid, dig_ready));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("unknown bits in res_data %h", res_data));
      else if (res_valid === 1'b1 && res_ready === 1'b1)
        take_result(res_data);
      if (quiet_expected && (dig_ready !== 4'b0000 || res_valid !== 1'b0))
        fail($sformatf("MBIST running: dig_ready %b res_valid %b", dig_ready, res_valid));
      if (core_reset_checked && rst_n === 1'b0 && (dig_ready !== 4'b0000 || res_valid !== 1'b0))
        fail($sformatf("rst_n low: dig_ready %b res_valid %b", dig_ready, res_valid));
    end
  end

  // mean cycles between one partition's results over the middle half, and the same from the pass budget
  task automatic steady_rate(output real measured, output real budget);
    int parts;
    measured = 0.0;
    budget = 0.0;
    parts = 0;
    for (int k = 0; k < 4; k++) begin
      int count;
      int low;
      int high;
      int passes;
      count = result_times[k].size();
      if (count < 8)
        continue;
      low = count / 4;
      high = count - 1 - count / 4;
      passes = 0;
      for (int i = low + 1; i <= high; i++)
        passes += result_words[k][i][62] ? 4 : 1;
      measured += real'(result_times[k][high] - result_times[k][low]) / real'(high - low);
      budget += real'(passes * PASS_CYCLES) / real'(high - low);
      parts++;
    end
    if (parts == 0) begin
      fail("too few results to measure the rate");
      return;
    end
    measured /= parts;
    budget /= parts;
  endtask

  function automatic void clear_rate();
    for (int k = 0; k < 4; k++) begin
      result_times[k].delete();
      result_at[k].delete();
      result_words[k].delete();
    end
  endfunction

  function automatic void check_rate(string what, real measured, real budget);
    $display("%s: %0.2f cycles between results of one partition, %0.2f from the pass budget", what,
             measured, budget);
    if (measured > budget + 0.5)
      fail($sformatf("%s: %0.2f cycles between results, budget %0.2f", what, measured, budget));
  endfunction

  //--------------------------------------------------------------------------
  // configuration ring

  function automatic logic [7:0] frame_byte(frame_t frame, int index);
    if (index == 0)
      return frame.header;
    if (index == 1)
      return frame.address[7:0];
    if (index == 2)
      return frame.address[15:8];
    return frame.data[8 * (index - 3) +: 8];
  endfunction

  function automatic void set_frame_byte(ref frame_t frame, input int index, input logic [7:0] value);
    if (index == 0)
      frame.header = value;
    else if (index == 1)
      frame.address[7:0] = value;
    else if (index == 2)
      frame.address[15:8] = value;
    else
      frame.data[8 * (index - 3) +: 8] = value;
  endfunction

  function automatic bit node_in_flight(logic [2:0] node);
    foreach (ring_flight[i])
      if (ring_flight[i].header[7:5] == node)
        return 1'b1;
    foreach (ring_tx[i])
      if (ring_tx[i].header[7:5] == node)
        return 1'b1;
    if (tx_position >= 0 && tx_position < 11 && tx_frame.header[7:5] == node)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_returned(frame_t sent, frame_t back);
    logic [2:0] node;
    logic [2:0] op;
    bit handled;
    node = sent.header[7:5];
    op = sent.header[4:2];
    handled = node <= 4 && op >= OP_REG_WRITE && op <= OP_COLLECT;
    if (back.header[7:2] !== sent.header[7:2] || back.address !== sent.address)
      fail($sformatf("ring: frame %h %h %h came back as %h %h %h", sent.header, sent.address,
                     sent.data, back.header, back.address, back.data));
    else if (!handled) begin
      if (back.header !== sent.header || back.data !== sent.data)
        fail($sformatf("ring: frame for node %0d op %0d not passed unchanged: %h %h became %h %h",
                       node, op, sent.header, sent.data, back.header, back.data));
    end else if (op == OP_COLLECT) begin
      if (back.header[1:0] === 2'b11)
        fail($sformatf("ring: collect at node %0d came back with DONE and REFUSED", node));
      if (back.header[0] !== 1'b1 && back.data !== sent.data)
        fail($sformatf("ring: collect at node %0d without DONE changed the data to %h", node,
                       back.data));
    end else begin
      if (back.header[0] !== 1'b0)
        fail($sformatf("ring: op %0d at node %0d came back with DONE", op, node));
      if (back.data !== sent.data)
        fail($sformatf("ring: op %0d at node %0d changed the data to %h", op, node, back.data));
    end
  endfunction

  function automatic void ring_match();
    int index;
    frame_t sent;
    index = -1;
    foreach (ring_flight[i])
      if (ring_flight[i].sent + RING_LATENCY == rx_start)
        index = i;
    if (index < 0) begin
      if (!ring_tolerant)
        fail($sformatf("ring: frame of %0d bytes (header %h) at ring_out matches no frame sent %0d cycles before",
                       rx_length, rx_frame.header, RING_LATENCY));
      else
        $display("%t  ring reset: a frame of %0d bytes with header %h came back unmatched", $realtime,
                 rx_length, rx_frame.header);
      return;
    end
    sent = ring_flight[index];
    ring_flight.delete(index);
    if (rx_length != 11) begin
      if (!ring_tolerant)
        fail($sformatf("ring: frame %h %h came back with %0d bytes", sent.header, sent.address,
                       rx_length));
      else
        $display("%t  ring reset: frame %h %h came back with %0d bytes", $realtime, sent.header,
                 sent.address, rx_length);
      ring_lost[sent.tag] = 1'b1;
      return;
    end
    check_returned(sent, rx_frame);
    rx_frame.tag = sent.tag;
    rx_frame.sent = sent.sent;
    ring_back[sent.tag] = rx_frame;
  endfunction

  function automatic void ring_receive();
    if (outputs_checked && $isunknown(ring_out_valid))
      fail("unknown control output: ring_out_valid");
    if (ring_out_valid === 1'b1) begin
      if (!rx_active) begin
        rx_active = 1'b1;
        rx_start = ring_cycle;
        rx_length = 0;
        rx_frame.header = '0;
        rx_frame.address = '0;
        rx_frame.data = '0;
      end
      if (rx_length < 11)
        set_frame_byte(rx_frame, rx_length, ring_out);
      rx_length++;
    end else if (rx_active) begin
      rx_active = 1'b0;
      ring_match();
    end

    // frames whose header should have come back by now
    while (ring_flight.size() > 0 && ring_flight[0].sent + RING_LATENCY < ring_cycle &&
           !(rx_active && rx_start == ring_flight[0].sent + RING_LATENCY)) begin
      if (!ring_tolerant)
        fail($sformatf("ring: frame %h %h %h did not come back after %0d cycles",
                       ring_flight[0].header, ring_flight[0].address, ring_flight[0].data,
                       RING_LATENCY));
      ring_lost[ring_flight[0].tag] = 1'b1;
      void'(ring_flight.pop_front());
    end
  endfunction

  function automatic logic [63:0] register_mask(logic [15:0] address);
    if (address == REG_CTRL)
      return 64'h1;
    if (address >= REG_THRESH && address < REG_THRESH + 16)
      return 64'hFFFF_FFFF;
    if (address >= REG_SWITCH && address < REG_SWITCH + 16)
      return 64'hFFFF;
    return 64'h0;
  endfunction

  function automatic void shadow_reset();
    unresolved_sent = '0;
    for (int n = 0; n < 5; n++)
      for (int a = 0; a < 64; a++)
        if (a >= REG_THRESH && a < REG_THRESH + 16)
          shadow[n][a] = 64'hFFFF_FFFF;
        else if (a >= REG_SWITCH && a < REG_SWITCH + 16)
          shadow[n][a] = 64'h7FFF;
        else
          shadow[n][a] = 64'h0;
  endfunction

  function automatic void request_finished(request_t request);
    ring_finished[request.id] = 1'b1;
    if (request.op == OP_REG_WRITE && request.node >= 1 && request.node <= 4 &&
        request.address == REG_CTRL && request.data[1])
      unresolved_sent[request.node - 1] = 1'b0;
    if (request.op == OP_REG_WRITE && request.node >= 1 && request.node <= 4 &&
        request.address < 64)
      shadow[request.node][request.address] = request.data & register_mask(request.address);
  endfunction

  function automatic void ring_schedule();
    bit [7:0] node_seen;
    int scan;
    scan = ring_requests.size() < 64 ? ring_requests.size() : 64;

    // outcome of the frames in flight
    for (int i = 0; i < scan; i++) begin
      int tag;
      tag = ring_requests[i].tag;
      if (tag < 0)
        continue;
      if (ring_lost.exists(tag)) begin
        ring_lost.delete(tag);
        ring_requests[i].tag = -1;
      end else if (ring_back.exists(tag)) begin
        frame_t back;
        back = ring_back[tag];
        ring_back.delete(tag);
        ring_requests[i].tag = -1;
        if (ring_requests[i].op == OP_COLLECT) begin
          if (back.header[0]) begin
            ring_answers[ring_requests[i].id] = back.data;
            request_finished(ring_requests[i]);
          end
        end else if (back.header[1])
          ring_refusals++;
        else if (ring_requests[i].read)
          ring_requests[i].op = OP_COLLECT;
        else
          request_finished(ring_requests[i]);
      end
    end
    for (int i = scan - 1; i >= 0; i--)
      if (ring_finished.exists(ring_requests[i].id))
        ring_requests.delete(i);

    // next frame, in order per node
    if (ring_tx.size() > 0 || ring_rst_n !== 1'b1)
      return;
    node_seen = '0;
    scan = ring_requests.size() < 64 ? ring_requests.size() : 64;
    for (int i = 0; i < scan; i++) begin
      logic [2:0] node;
      node = ring_requests[i].node;
      if (node_seen[node])
        continue;
      node_seen[node] = 1'b1;
      if (ring_requests[i].tag < 0 && ring_cycle - node_last_header[node] >= NODE_SPACING &&
          !node_in_flight(node)) begin
        frame_t frame;
        frame.tag = ring_next_tag++;
        frame.header = {node, ring_requests[i].op, 2'b00};
        frame.address = ring_requests[i].address;
        frame.data = ring_requests[i].op == OP_COLLECT ? 64'h0 : ring_requests[i].data;
        frame.sent = 0;
        ring_requests[i].tag = frame.tag;
        ring_tx.push_back(frame);
        return;
      end
    end
  endfunction

  function automatic void ring_drive();
    if (tx_position < 0 && ring_tx.size() > 0) begin
      tx_frame = ring_tx.pop_front();
      tx_frame.sent = ring_cycle;
      node_last_header[tx_frame.header[7:5]] = ring_cycle;
      ring_flight.push_back(tx_frame);
      tx_position = 0;
    end
    if (tx_position >= 0 && tx_position < 11) begin
      ring_in_valid = 1'b1;
      ring_in = frame_byte(tx_frame, tx_position);
      tx_position++;
    end else begin
      ring_in_valid = 1'b0;
      tx_position = -1;
    end
  endfunction

  task automatic ring_agent();
    forever begin
      @(negedge ring_clk);
      ring_receive();
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_schedule();
      ring_drive();
    end
  endtask

  function automatic int ring_request(logic [2:0] node, logic [2:0] op, logic [15:0] address,
                                      logic [63:0] data);
    request_t request;
    request.id = ring_next_id++;
    request.node = node;
    request.op = op;
    request.address = address;
    request.data = data;
    request.read = op == OP_REG_READ || op == OP_MEM_READ;
    request.tag = -1;
    ring_requests.push_back(request);
    return request.id;
  endfunction

  task automatic ring_wait(int id, output logic [63:0] data);
    longint deadline;
    deadline = ring_cycle + 4000;
    while (!ring_finished.exists(id)) begin
      if (ring_cycle > deadline) begin
        fail($sformatf("ring: request %0d not finished after 4000 cycles (%0d refusals so far)", id,
                       ring_refusals));
        data = '0;
        end_run();
        return;
      end
      @(posedge ring_clk);
    end
    data = ring_answers.exists(id) ? ring_answers[id] : 64'h0;
    ring_finished.delete(id);
    if (ring_answers.exists(id))
      ring_answers.delete(id);
  endtask

  // gives up when no request has finished for 4000 cycles
  task automatic ring_wait_idle();
    longint deadline;
    int left;
    left = ring_requests.size();
    deadline = ring_cycle + 4000;
    while (ring_requests.size() > 0 || ring_tx.size() > 0 || tx_position >= 0 ||
           ring_flight.size() > 0) begin
      if (ring_requests.size() < left) begin
        left = ring_requests.size();
        deadline = ring_cycle + 4000;
      end
      if (ring_cycle > deadline) begin
        fail($sformatf("ring: %0d requests not finished (%0d refusals so far)", ring_requests.size(),
                       ring_refusals));
        ring_requests.delete();
        end_run();
        return;
      end
      @(posedge ring_clk);
    end
    ring_finished.delete();
    ring_answers.delete();
  endtask

  task automatic reg_write(logic [2:0] node, logic [15:0] address, logic [63:0] data);
    logic [63:0] ignored;
    ring_wait(ring_request(node, OP_REG_WRITE, address, data), ignored);
  endtask

  task automatic reg_read(logic [2:0] node, logic [15:0] address, output logic [63:0] data);
    ring_wait(ring_request(node, OP_REG_READ, address, 64'h0), data);
  endtask

  task automatic mem_read(logic [2:0] node, logic [15:0] address, output logic [63:0] data);
    ring_wait(ring_request(node, OP_MEM_READ, address, 64'h0), data);
  endtask

  // the same write to every partition node, in parallel
  task automatic reg_write_all(logic [15:0] address, logic [63:0] data);
    for (int n = 1; n <= 4; n++)
      void'(ring_request(n[2:0], OP_REG_WRITE, address, data));
    ring_wait_idle();
  endtask

  // tables of only_pad alone when it is set
  task automatic load_config(bit memories);
    for (int i = 0; i < cfg_count; i++) begin
      logic [7:0] header;
      logic [15:0] address;
      int pad;
      header = cfg_words[i][95:88];
      address = cfg_words[i][87:72];
      pad = address[11] ? address[7:4] : address[8:5];
      if (header[4:2] != OP_MEM_WRITE || (memories && (only_pad < 0 || pad == only_pad)))
        void'(ring_request(header[7:5], header[4:2], address, cfg_words[i][63:0]));
    end
    ring_wait_idle();
    $display("%t  configuration loaded (%0d refusals)", $realtime, ring_refusals);
  endtask

  // a frame sent as it is, after the previous ones
  function automatic int ring_raw(logic [2:0] node, logic [2:0] op, logic [15:0] address,
                                  logic [63:0] data);
    frame_t frame;
    frame.tag = ring_next_tag++;
    frame.header = {node, op, 2'b00};
    frame.address = address;
    frame.data = data;
    frame.sent = 0;
    ring_tx.push_back(frame);
    return frame.tag;
  endfunction

  task automatic ring_raw_wait(int tag, output frame_t back, output bit lost);
    longint deadline;
    deadline = ring_cycle + 200;
    while (!ring_back.exists(tag) && !ring_lost.exists(tag)) begin
      if (ring_cycle > deadline) begin
        fail($sformatf("ring: no outcome for frame %0d", tag));
        lost = 1'b1;
        return;
      end
      @(posedge ring_clk);
    end
    lost = ring_lost.exists(tag);
    if (lost)
      ring_lost.delete(tag);
    else begin
      back = ring_back[tag];
      ring_back.delete(tag);
    end
  endtask

  // until every node may take a frame again
  task automatic ring_settle();
    bit waiting;
    ring_wait_idle();
    do begin
      waiting = 1'b0;
      for (int n = 0; n < 8; n++)
        if (ring_cycle - node_last_header[n] <= NODE_SPACING)
          waiting = 1'b1;
      if (waiting)
        @(posedge ring_clk);
    end while (waiting);
  endtask

  // registers that hold state, as a mask over addresses 0 to 47
  localparam logic [47:0] ALL_REGISTERS = {16'hFFFF, 16'hFFFF, 15'h0, 1'b1};
  localparam logic [47:0] USED_REGISTERS = (48'h1 << REG_CTRL) | (48'h1 << (REG_THRESH + 3)) |
      (48'h1 << (REG_THRESH + 7)) | (48'h1 << (REG_THRESH + 15)) | (48'h1 << (REG_SWITCH + 3)) |
      (48'h1 << (REG_SWITCH + 15));

  task automatic check_registers(int first_node, int last_node, logic [47:0] which);
    int ids [$];
    int nodes [$];
    logic [15:0] addresses [$];
    for (int n = first_node; n <= last_node; n++)
      for (int a = 0; a < 48; a++)
        if (which[a]) begin
          ids.push_back(ring_request(n[2:0], OP_REG_READ, a[15:0], 64'h0));
          nodes.push_back(n);
          addresses.push_back(a[15:0]);
        end
    foreach (ids[i]) begin
      logic [63:0] value;
      logic [63:0] mask;
      ring_wait(ids[i], value);
      mask = register_mask(addresses[i]);
      if ((value & mask) !== (shadow[nodes[i]][addresses[i]] & mask))
        fail($sformatf("node %0d register %h reads %h, expected %h", nodes[i], addresses[i],
                       value & mask, shadow[nodes[i]][addresses[i]] & mask));
    end
  endtask

  // STATUS of nodes 1 to 4, bit 9 against one bit a partition
  task automatic check_unresolved(logic [3:0] wanted, string when);
    int ids [4];
    for (int k = 0; k < 4; k++)
      ids[k] = ring_request(3'(k + 1), OP_REG_READ, REG_STATUS, 64'h0);
    for (int k = 0; k < 4; k++) begin
      logic [63:0] value;
      ring_wait(ids[k], value);
      if (value[63:10] !== '0 || value[9] !== wanted[k])
        fail($sformatf("partition %0d: STATUS %h %s, UNRESOLVED should be %b", k, value, when,
                       wanted[k]));
    end
  endtask

  //--------------------------------------------------------------------------
  // test access port

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  // the standard's state machine, followed from the pins
  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_state <= TLR;
    else
      tap_state <= tap_next(tap_state, tms);

  // tdo and tdo_en change only on the falling tck edge
  always @(tdo_en or tdo)
    if (outputs_checked && trst_n === 1'b1 && tck !== 1'b0)
      fail($sformatf("tdo %b tdo_en %b changed on a rising tck edge", tdo, tdo_en));

  always @(negedge tck) begin
    #(TCK_DRIVE_NS / 2.0);
    if (outputs_checked && trst_n === 1'b1) begin
      if (tdo_en !== (tap_state == SHIFT_IR || tap_state == SHIFT_DR))
        fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
    end
  end

  task automatic tap_cycle(logic mode, logic data_in, output logic data_out);
    @(negedge tck);
    #(TCK_DRIVE_NS);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_moves(logic [31:0] modes, int count);
    logic ignored;
    for (int i = 0; i < count; i++)
      tap_cycle(modes[i], 1'b0, ignored);
  endtask

  // from Shift-IR or Shift-DR through Update to Run-Test/Idle
  task automatic tap_shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++)
      tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_moves(32'b01, 2);
  endtask

  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    tap_moves(32'b0011, 4);
    tap_shift(4, {60'h0, instruction}, out);
    captured = out[3:0];
    tap_ir_loaded = instruction;
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP: IR captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_moves(32'b001, 3);
    tap_shift(length, data_in, data_out);
  endtask

  task automatic tap_reset_pin();
    @(negedge tck);
    #(TCK_DRIVE_NS);
    tms = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS);
    @(negedge tck);
    #(TCK_DRIVE_NS);
    trst_n = 1'b1;
    tap_ir_loaded = IR_IDCODE;
    mbist_run = 1'b0;
  endtask

  // The TAP goes from the release of trst_n straight to Shift-IR, because the first tck edge
  // after the release already moves it.
  task automatic tap_check_after_reset();
    logic [63:0] out;
    logic [3:0] captured;
    tap_moves(32'b0011, 4);
    tap_shift(4, {60'h0, IR_IDCODE}, out);
    captured = out[3:0];
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP: IR scan from the first tck edge after trst_n captured %b", captured));
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("TAP: IDCODE reads %h", out[31:0]));
    tap_ir_loaded = IR_IDCODE;
  endtask

  // MBIST_CTRL captures the RUN it replaces
  task automatic mbist_set(logic run);
    logic [3:0] captured;
    logic [63:0] out;
    if (tap_ir_loaded !== IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, {63'h0, run}, out);
    if (out[0] !== mbist_run)
      fail($sformatf("MBIST_CTRL captured RUN = %b, RUN was %b", out[0], mbist_run));
    mbist_run = run;
  endtask

  task automatic mbist_status(output logic [STATUS_BITS-1:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    if (tap_ir_loaded !== IR_MBIST_STATUS)
      tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(STATUS_BITS, 64'h0, out);
    status = out[STATUS_BITS-1:0];
  endtask

  task automatic mbist_wait_done(output logic [STATUS_BITS-1:0] status);
    realtime deadline;
    deadline = $realtime + 300_000.0;
    do begin
      #(10_000.0);
      mbist_status(status);
      if (status[0] === 1'b0 && status[STATUS_BITS-1:1] !== '0)
        fail($sformatf("MBIST_STATUS %b: fail bits set before done", status));
    end while (status[0] !== 1'b1 && $realtime < deadline);
    if (status[0] !== 1'b1) begin
      fail($sformatf("MBIST not done after 300 us, status %b", status));
      end_run();
    end
  endtask

  // RUN = 1, after which the block stays quiet and all that was in flight is gone
  task automatic mbist_start();
    mbist_set(1'b1);
    clk_cycles(10);
    @(negedge clk);
    flush_expected();
    quiet_expected = 1'b1;
  endtask

  task automatic mbist_stop();
    quiet_expected = 1'b0;
    mbist_set(1'b0);
  endtask

  //--------------------------------------------------------------------------
  // resets

  task automatic core_reset_on();
    clk_slot();
    rst_n = 1'b0;
    core_reset_checked = 1'b1;
    for (int k = 0; k < 4; k++)
      dig_flush[k] = 1'b1;
    shadow_reset();
    clk_cycles(2);
  endtask

  // release, and check that no port took the beat offered in the first cycle after it
  task automatic core_reset_off();
    clk_slot();
    rst_n = 1'b1;
    @(negedge clk);
    if (dig_ready !== 4'b0000)
      fail($sformatf("dig_ready %b in the first cycle after rst_n was released", dig_ready));
    core_reset_checked = 1'b0;
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge ring_clk);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // runs

  task automatic run_stream(string name, int repeats, string figure);
    real measured;
    real budget;
    realtime start;
    load_set(name);
    load_config(1'b1);
    clear_rate();
    start = $realtime;
    stream_set(repeats);
    if (figure != "") begin
      steady_rate(measured, budget);
      check_rate(name, measured, budget);
      $display("FIGURE %s %0.2f", figure, measured);
      $display("FIGURE %s_start_ns %0d", name, $rtoi(start));
      $display("FIGURE %s_end_ns %0d", name, $rtoi($realtime));
      steady_window(name);
    end
    check_unresolved(unresolved_sent, {"after the ", name, " set"});
  endtask

  // The sustained part of a run, where power is measured: the middle half of each partition's
  // results, over which the rate is taken, from the latest of the four first results to the
  // earliest of the four last. Every result in it must be a four-pass fit, so that all four
  // engines run four-pass fits back to back through the window.
  task automatic steady_window(string name);
    realtime from;
    realtime to;
    from = 0.0;
    to = 0.0;
    for (int k = 0; k < 4; k++) begin
      int count;
      int low;
      int high;
      count = result_at[k].size();
      if (count < 8) begin
        fail($sformatf("set %s: %0d results of partition %0d, too few for a sustained window", name, count, k));
        return;
      end
      low = count / 4;
      high = count - 1 - count / 4;
      for (int i = low; i <= high; i++)
        if (name == "workload" && !result_words[k][i][62])
          fail($sformatf("set %s: partition %0d result %0d in the sustained window is not a four-pass fit",
                         name, k, i));
      if (k == 0 || result_at[k][low] > from)
        from = result_at[k][low];
      if (k == 0 || result_at[k][high] < to)
        to = result_at[k][high];
    end
    if (to <= from)
      fail($sformatf("set %s: no time in which all four partitions are sustained", name));
    $display("FIGURE %s_steady_start_ns %0d", name, $rtoi(from));
    $display("FIGURE %s_steady_end_ns %0d", name, $rtoi(to));
  endtask

  // every window of the set, repeated, and every result checked
  task automatic stream_set(int repeats);
    int wanted;
    int first_checked;
    wanted = 0;
    first_checked = results_checked;
    for (int r = 0; r < repeats; r++)
      for (int k = 0; k < 4; k++)
        for (int w = 0; w < window_count[k]; w++) begin
          queue_window(k, w);
          wanted++;
        end
    wait_drained(drain_limit(repeats * most_windows()) * 2);
    if (results_checked - first_checked != wanted)
      fail($sformatf("set %s: %0d results checked, %0d windows sent", set_name,
                     results_checked - first_checked, wanted));
  endtask

  task automatic test_mixed();
    logic [63:0] loaded [logic [18:0]];
    logic [63:0] value;
    load_set("mixed");
    load_config(1'b1);
    for (int k = 0; k < 4; k++)
      dig_gap_percent[k] = 30;
    res_ready_percent = 60;

    // Tables of pad 7, which no window uses, are loaded while the engines run. The fits on
    // pads 3 and 15 must stay exact, and the loaded words must read back.
    for (int n = 1; n <= 4; n++)
      for (int p = 0; p < 8; p++) begin
        logic [15:0] address;
        address = 16'h0000 | (16'd7 << 5) | 16'(p);
        loaded[{n[2:0], address}] = {$urandom, $urandom};
        void'(ring_request(n[2:0], OP_MEM_WRITE, address, loaded[{n[2:0], address}]));
        address = 16'h0400 | (16'd7 << 5) | (16'd1 << 4) | 16'(p);
        loaded[{n[2:0], address}] = {$urandom, $urandom};
        void'(ring_request(n[2:0], OP_MEM_WRITE, address, loaded[{n[2:0], address}]));
        address = 16'h0800 | (16'd7 << 4) | 16'(p);
        loaded[{n[2:0], address}] = {32'h0, $urandom};
        void'(ring_request(n[2:0], OP_MEM_WRITE, address, loaded[{n[2:0], address}]));
      end
    stream_set(2);
    ring_wait_idle();
    foreach (loaded[key]) begin
      if (key[3:0] != 4'd0 && key[3:0] != 4'd5)
        continue;
      mem_read(key[18:16], key[15:0], value);
      if (value !== loaded[key])
        fail($sformatf("node %0d memory word %h loaded during traffic reads %h, written %h",
                       key[18:16], key[15:0], value, loaded[key]));
    end

    // the walk set, on the same configuration
    load_set("walk");
    stream_set(2);

    // thresholds moved onto window energies, and pad 9 with its phases out of order
    load_set("edge");
    load_config(1'b1);
    stream_set(1);
    res_ready_percent = 100;
    check_unresolved(unresolved_sent, "after the mixed, walk and edge sets");
  endtask

  task automatic test_burst();
    real measured;
    real budget;
    int accepted [4];
    int low_cycles;
    logic [63:0] status;
    load_set("clean");
    load_config(1'b1);

    // burst into empty partitions with the engines running
    clear_rate();
    queue_stream(160);
    wait_drained(drain_limit(160));
    steady_rate(measured, budget);
    check_rate("burst into empty partitions", measured, budget);

    // fill the window buffers with the engines off, more windows waiting
    reg_write_all(REG_CTRL, 64'h0);
    for (int k = 0; k < 4; k++)
      accepted[k] = windows_in[k];
    queue_stream(140);
    low_cycles = 0;
    for (int cycle = 0; cycle < 4000 && low_cycles < 300; cycle++) begin
      @(negedge clk);
      low_cycles = dig_ready === 4'b0000 ? low_cycles + 1 : 0;
    end
    if (low_cycles < 300)
      fail($sformatf("window buffers never full: dig_ready %b", dig_ready));
    for (int k = 0; k < 4; k++) begin
      int taken;
      taken = windows_in[k] - accepted[k];
      $display("partition %0d took %0d windows with its engine off", k, taken);
      if (taken < WINDOWS || taken > WINDOWS + 2)
        fail($sformatf("partition %0d: dig%0d_ready fell after %0d windows, buffer holds %0d", k, k,
                       taken, WINDOWS));
      reg_read(k + 1, REG_STATUS, status);
      if (status[7:0] !== 8'(WINDOWS) || status[9:8] !== 2'b00)
        fail($sformatf("partition %0d: STATUS %h with a full buffer and the engine off", k,
                       status[15:0]));
    end

    // then the engines run through the burst
    clear_rate();
    reg_write_all(REG_CTRL, 64'h1);
    for (int k = 0; k < 4; k++) begin
      reg_read(k + 1, REG_STATUS, status);
      if (status[9:8] !== 2'b01 || status[7:0] == 8'h0 || status[7:0] > 8'(WINDOWS))
        fail($sformatf("partition %0d: STATUS %h while the engine works through the burst", k,
                       status[15:0]));
    end
    wait_drained(drain_limit(140));
    steady_rate(measured, budget);
    check_rate("burst from full buffers", measured, budget);
  endtask

  task automatic test_results();
    logic [63:0] level;
    int transfers;
    longint first;
    load_set("clean");
    load_config(1'b1);

    // four results at once, the last round after a long pause before each window's last beat
    for (int round = 0; round < 3; round++) begin
      longint last;
      clear_rate();
      for (int k = 0; k < 4; k++)
        queue_beats(k, round, 0, round == 2 ? 2 : 3, 1'b1);
      if (round == 2) begin
        wait_digitizers(100);
        clk_cycles(300);
        for (int k = 0; k < 4; k++)
          queue_beats(k, round, 3, 3, 1'b1);
      end
      wait_drained(drain_limit(1));
      first = 64'h7FFF_FFFF_FFFF;
      last = 0;
      for (int k = 0; k < 4; k++)
        if (result_times[k].size() > 0) begin
          first = result_times[k][0] < first ? result_times[k][0] : first;
          last = result_times[k][0] > last ? result_times[k][0] : last;
        end
      $display("four results at once: the last left %0d cycles after the first", last - first);
      if (last - first > 7)
        fail($sformatf("four results at once: the last left %0d cycles after the first",
                       last - first));
    end

    // long stall with the traffic stopped, then a drain without writes
    res_stall = 1'b1;
    queue_stream(40);
    wait_digitizers(drain_limit(40));
    clk_cycles(40 * PASS_CYCLES + 1000);
    reg_read(0, REG_RESULT_LEVEL, level);
    if (level !== 64'(outstanding()))
      fail($sformatf("RESULT_LEVEL %0d with %0d results waiting", level, outstanding()));
    clear_rate();
    clk_slot();
    res_stall = 1'b0;
    wait_drained(drain_limit(1));
    begin
      longint earliest;
      longint latest;
      int count;
      earliest = 64'h7FFF_FFFF_FFFF;
      latest = 0;
      count = 0;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < result_times[k].size(); i++) begin
          earliest = result_times[k][i] < earliest ? result_times[k][i] : earliest;
          latest = result_times[k][i] > latest ? result_times[k][i] : latest;
          count++;
        end
      $display("drain without writes: %0d words in %0d cycles", count, latest - earliest + 1);
      if (count > 0 && latest - earliest + 1 != count)
        fail($sformatf("drain without writes: %0d words took %0d cycles", count,
                       latest - earliest + 1));
    end

    // a stall until the whole result path and the window buffers are full, then the drain
    res_stall = 1'b1;
    queue_stream(300);
    begin
      int low_cycles;
      low_cycles = 0;
      for (int cycle = 0; cycle < 20000 && low_cycles < 300; cycle++) begin
        @(negedge clk);
        low_cycles = dig_ready === 4'b0000 ? low_cycles + 1 : 0;
      end
      if (low_cycles < 300)
        fail($sformatf("result path never backed up to the digitizers: dig_ready %b", dig_ready));
    end
    reg_read(0, REG_RESULT_LEVEL, level);
    $display("RESULT_LEVEL %0d with the result path full", level);
    if (level < 512 || level > 517)
      fail($sformatf("RESULT_LEVEL %0d with the result path full", level));
    clk_slot();
    res_stall = 1'b0;
    wait_drained(drain_limit(300));

    // long stall under traffic, then a drain while results keep arriving
    res_stall = 1'b1;
    queue_stream(80);
    clk_cycles(1000);
    clear_rate();
    clk_slot();
    res_stall = 1'b0;
    clk_cycles(100);
    transfers = 0;
    for (int k = 0; k < 4; k++)
      transfers += result_times[k].size();
    $display("drain under traffic: %0d words in the first 100 cycles", transfers);
    if (transfers < 80)
      fail($sformatf("drain under traffic: %0d words in the first 100 cycles", transfers));
    wait_drained(drain_limit(80));
    reg_read(0, REG_RESULT_LEVEL, level);
    if (level !== 64'h0)
      fail($sformatf("RESULT_LEVEL %0d after the drain", level));
  endtask

  task automatic test_ring();
    frame_t back;
    frame_t early;
    bit lost;
    int tag;
    int second;
    int ids [$];
    int tags [$];
    logic [63:0] value;
    load_set("clean");

    // frames that no node handles pass unchanged
    for (int node = 5; node < 8; node++)
      for (int op = 0; op < 8; op++)
        void'(ring_raw(node[2:0], op[2:0], 16'(16'h1357 * (op + 1)), {$urandom, $urandom}));
    for (int node = 0; node < 5; node++)
      for (int op = 0; op < 8; op = op == 0 ? 6 : op + 1)
        void'(ring_raw(node[2:0], op[2:0], 16'(16'h2468 * (op + 1)), {$urandom, $urandom}));
    ring_settle();

    // top node
    reg_read(0, REG_CTRL, value);
    if (value !== TOP_ID)
      fail($sformatf("top ID reads %h", value));
    reg_write(0, REG_CTRL, 64'h0);
    reg_read(0, REG_CTRL, value);
    if (value !== TOP_ID)
      fail($sformatf("top ID reads %h after a write", value));
    reg_read(0, REG_RESULT_LEVEL, value);
    if (value !== 64'h0)
      fail($sformatf("RESULT_LEVEL reads %h when idle", value));
    void'(ring_request(0, OP_MEM_WRITE, MEM_TPL_A | 16'h5, 64'hFFFF));
    mem_read(0, MEM_TPL_A | 16'h5, value);
    if (value !== 64'h0)
      fail($sformatf("memory read at the top node gives %h", value));

    // part of the configuration, read back
    for (int i = 0; i < 40 && i < cfg_count; i++)
      void'(ring_request(cfg_words[i][95:93], cfg_words[i][92:90], cfg_words[i][87:72],
                         cfg_words[i][63:0]));
    ring_wait_idle();
    for (int i = 0; i < 40 && i < cfg_count; i++) begin
      logic [2:0] op;
      op = cfg_words[i][92:90] == OP_MEM_WRITE ? OP_MEM_READ : OP_REG_READ;
      ids.push_back(ring_request(cfg_words[i][95:93], op, cfg_words[i][87:72], 64'h0));
    end
    foreach (ids[i]) begin
      logic [63:0] wanted;
      ring_wait(ids[i], value);
      wanted = cfg_words[i][63:0];
      if (cfg_words[i][92:90] == OP_MEM_WRITE && cfg_words[i][83:82] == 2'd2)
        wanted = {32'h0, wanted[31:0]};
      else if (cfg_words[i][92:90] == OP_REG_WRITE)
        wanted = wanted & register_mask(cfg_words[i][87:72]);
      if (cfg_words[i][92:90] == OP_REG_WRITE)
        value = value & register_mask(cfg_words[i][87:72]);
      if (value !== wanted)
        fail($sformatf("node %0d address %h reads back %h, written %h", cfg_words[i][95:93],
                       cfg_words[i][87:72], value, wanted));
    end

    // registers, unused addresses and memory address decoding
    for (int n = 1; n <= 4; n++) begin
      void'(ring_request(n[2:0], OP_REG_WRITE, REG_THRESH + 16'(n), 64'hA5A5_0000_8000_0001 + n));
      void'(ring_request(n[2:0], OP_REG_WRITE, REG_SWITCH + 16'(9 + n), 64'hFFFF_FFFF_FFFF_8001));
      void'(ring_request(n[2:0], OP_REG_WRITE, 16'h030, 64'hFFFF));
      void'(ring_request(n[2:0], OP_REG_WRITE, REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFE));
      void'(ring_request(n[2:0], OP_MEM_WRITE, MEM_NONE | 16'h12, 64'h1234));
      void'(ring_request(n[2:0], OP_MEM_WRITE, 16'hF000 | MEM_TPL_B | 16'h1F0, 64'hC3C3_3C3C_0F0F_F0F0));
      void'(ring_request(n[2:0], OP_MEM_WRITE, MEM_WALK | 16'hFE, 64'hDEAD_BEEF_1234_5678));
    end
    ring_wait_idle();
    for (int n = 1; n <= 4; n++) begin
      reg_read(n, 16'h030, value);
      if (value !== 64'h0)
        fail($sformatf("node %0d: unused register 030 reads %h", n, value));
      reg_read(n, REG_STATUS, value);
      if (value[9:0] !== 10'h0)
        fail($sformatf("node %0d: STATUS reads %h when idle", n, value));
      reg_read(n, REG_CTRL, value);
      if (value !== 64'h0)
        fail($sformatf("node %0d: CTRL reads %h after a write of FFFFFFFFFFFFFFFE", n, value));
      mem_read(n, MEM_NONE | 16'h12, value);
      if (value !== 64'h0)
        fail($sformatf("node %0d: unused memory space reads %h", n, value));
      mem_read(n, MEM_TPL_B | 16'h1F0, value);
      if (value !== 64'hC3C3_3C3C_0F0F_F0F0)
        fail($sformatf("node %0d: template B word 1F0 reads %h after a write with address[15:12] set",
                       n, value));
      mem_read(n, MEM_WALK | 16'hFE, value);
      if (value !== 64'h1234_5678)
        fail($sformatf("node %0d: walk word FE reads %h", n, value));
    end
    check_registers(1, 4, USED_REGISTERS | (48'hF << (REG_THRESH + 1)) | (48'hF << (REG_SWITCH + 10)));

    // a frame to a busy node is refused and changes nothing
    ring_settle();
    tag = ring_raw(2, OP_REG_WRITE, REG_THRESH + 16'd1, 64'h1111_2222);
    second = ring_raw(2, OP_REG_WRITE, REG_THRESH + 16'd2, 64'h3333_4444);
    ring_raw_wait(tag, back, lost);
    if (lost || back.header[1])
      fail("ring: write to an idle node refused");
    else
      shadow[2][REG_THRESH + 1] = 64'h1111_2222;
    ring_raw_wait(second, back, lost);
    if (lost || !back.header[1])
      fail("ring: write to a busy node not refused");
    ring_settle();
    tag = ring_raw(2, OP_REG_READ, REG_THRESH + 16'd1, 64'h0);
    second = ring_raw(2, OP_REG_WRITE, REG_THRESH + 16'd1, 64'h5555_6666);
    ring_raw_wait(tag, back, lost);
    ring_raw_wait(second, back, lost);
    if (lost || !back.header[1])
      fail("ring: write behind a read not refused");
    ring_cycles(NODE_SPACING);
    tag = ring_raw(2, OP_COLLECT, 16'h0, 64'h0);
    ring_raw_wait(tag, back, lost);
    if (lost || !back.header[0] || back.data[31:0] !== 32'h1111_2222)
      fail($sformatf("ring: collect after a refused frame gives DONE %b data %h", back.header[0],
                     back.data));
    check_registers(2, 2, USED_REGISTERS | (48'h1 << (REG_THRESH + 1)) | (48'h1 << (REG_THRESH + 2)));

    // a collect before the read has finished
    ring_settle();
    tag = ring_raw(3, OP_REG_READ, REG_SWITCH + 16'd12, 64'h0);
    second = ring_raw(3, OP_COLLECT, 16'h0, 64'h0123_4567_89AB_CDEF);
    ring_raw_wait(tag, back, lost);
    if (lost || back.header[1])
      fail("ring: read at an idle node refused");
    ring_raw_wait(second, early, lost);
    if (lost || early.header[0])
      fail("ring: collect before the read finished came back with DONE");
    ring_cycles(NODE_SPACING);
    tag = ring_raw(3, OP_COLLECT, 16'h0, 64'h0);
    ring_raw_wait(tag, back, lost);
    if (lost || !back.header[0] || back.data[15:0] !== shadow[3][REG_SWITCH + 12][15:0])
      fail($sformatf("ring: collect gives DONE %b data %h, SWITCH[12] is %h", back.header[0],
                     back.data, shadow[3][REG_SWITCH + 12]));
    ring_cycles(NODE_SPACING);
    tag = ring_raw(3, OP_COLLECT, 16'h0, 64'h0);
    ring_raw_wait(tag, back, lost);
    if (lost || back.header[0])
      fail("ring: second collect of one read came back with DONE");

    // an accepted read drops the data of an earlier read that was never collected
    ring_settle();
    tag = ring_raw(4, OP_REG_READ, REG_THRESH + 16'd4, 64'h0);
    ring_raw_wait(tag, back, lost);
    ring_cycles(NODE_SPACING);
    tag = ring_raw(4, OP_REG_READ, REG_SWITCH + 16'd13, 64'h0);
    ring_raw_wait(tag, back, lost);
    ring_cycles(NODE_SPACING);
    tag = ring_raw(4, OP_COLLECT, 16'h0, 64'h0);
    ring_raw_wait(tag, back, lost);
    if (lost || !back.header[0] || back.data[15:0] !== shadow[4][REG_SWITCH + 13][15:0])
      fail($sformatf("ring: collect after two reads gives DONE %b data %h, the second read is %h",
                     back.header[0], back.data, shadow[4][REG_SWITCH + 13]));

    // ring_rst_n drops read data that was never collected, at every node
    ring_settle();
    tags.delete();
    for (int n = 0; n <= 4; n++)
      tags.push_back(ring_raw(n[2:0], OP_REG_READ, 16'h0, 64'h0));
    foreach (tags[i])
      ring_raw_wait(tags[i], back, lost);
    ring_cycles(NODE_SPACING);
    ring_tolerant = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge ring_clk);
    #(RING_DRIVE_NS / 2.0);
    ring_rst_n = 1'b1;
    ring_cycles(NODE_SPACING);
    ring_tolerant = 1'b0;
    tags.delete();
    for (int n = 0; n <= 4; n++)
      tags.push_back(ring_raw(n[2:0], OP_COLLECT, 16'h0, 64'h0));
    foreach (tags[i]) begin
      ring_raw_wait(tags[i], back, lost);
      if (lost || back.header[0])
        fail($sformatf("ring: collect at node %0d after ring_rst_n came back with DONE", i));
    end
    tags.delete();

    // frames to nodes whose core is in reset are refused
    ring_settle();
    core_reset_on();
    ring_cycles(12);
    for (int n = 0; n <= 4; n++) begin
      tags.push_back(ring_raw(n[2:0], OP_REG_WRITE, REG_THRESH + 16'd6, 64'h7777));
      tags.push_back(ring_raw(n[2:0], OP_REG_READ, REG_THRESH + 16'd6, 64'h0));
    end
    foreach (tags[i]) begin
      ring_raw_wait(tags[i], back, lost);
      if (lost || !back.header[1])
        fail($sformatf("ring: frame to node %0d in core reset not refused", back.header[7:5]));
    end
    core_reset_off();
    ring_cycles(20);
    check_registers(1, 4, ALL_REGISTERS);
  endtask

  task automatic test_tap();
    logic [63:0] out;
    logic [3:0] captured;
    int wait_cycles;

    // IEEE 1149.1 from the very first edge after trst_n
    tap_reset_pin();
    tap_check_after_reset();

    // the IDCODE path after a reset by TMS
    tap_ir(IR_BYPASS, captured);
    tap_moves(32'b011111, 6);
    tap_ir_loaded = IR_IDCODE;
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("TAP: IDCODE after Test-Logic-Reset by TMS reads %h", out[31:0]));

    // every state, tdo_en checked at each falling edge
    tap_moves(32'b0111_1101_0100_1111_0101_001, 23);
    tap_ir_loaded = IR_IDCODE;

    // IDCODE captured again, and a scan paused halfway
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("TAP: second IDCODE scan reads %h", out[31:0]));
    tap_moves(32'b001, 3);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 15 || i == 31, 1'b0, out[i]);
      if (i == 15)
        tap_moves(32'b01_0, 3);
    end
    tap_moves(32'b01, 2);
    if (out[31:0] !== IDCODE)
      fail($sformatf("TAP: IDCODE scan with a pause reads %h", out[31:0]));

    // bypass, selected by its code and by every unused one
    for (int code = 0; code < 16; code++) begin
      logic [63:0] pattern;
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS)
        continue;
      pattern = 64'h0000_0000_0000_B38F ^ (64'(code) << 7);
      tap_ir(code[3:0], captured);
      tap_dr(17, pattern, out);
      if (out[16:0] !== {pattern[15:0], 1'b0})
        fail($sformatf("TAP: bypass with IR %b gives %b", code[3:0], out[16:0]));
    end

    // MBIST_CTRL reads back RUN, and trst_n clears it
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(STATUS_BITS, 64'h0, out);
    if (out[STATUS_BITS-1:0] !== '0)
      fail($sformatf("MBIST_STATUS reads %b before any run", out[STATUS_BITS-1:0]));
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, 64'h1, out);
    if (out[0] !== 1'b0)
      fail("MBIST_CTRL captured RUN = 1 after reset");
    clk_cycles(10);
    if (dig_ready !== 4'b0000)
      fail($sformatf("dig_ready %b with RUN = 1", dig_ready));
    tap_dr(1, 64'h1, out);
    if (out[0] !== 1'b1)
      fail("MBIST_CTRL captured RUN = 0 while running");
    tap_reset_pin();
    wait_cycles = 0;
    while (dig_ready !== 4'b1111 && wait_cycles < 100) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (dig_ready !== 4'b1111)
      fail($sformatf("dig_ready %b after trst_n ended the MBIST run", dig_ready));
    tap_check_after_reset();
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, 64'h0, out);
    if (out[0] !== 1'b0)
      fail("MBIST_CTRL captured RUN = 1 after trst_n");

    // trst_n ends a run in each of the first clk cycles after RUN rises
    for (int delay = 0; delay < 24; delay++) begin
      tap_ir(IR_MBIST_CTRL, captured);
      tap_moves(32'b001, 3);
      tap_cycle(1'b1, 1'b1, out[0]);
      tap_cycle(1'b1, 1'b0, out[1]);
      #(TCK_PERIOD_NS / 2.0 + delay * period_ns);
      trst_n = 1'b0;
      tms = 1'b0;
      #(RESET_NS);
      @(negedge tck);
      #(TCK_DRIVE_NS);
      trst_n = 1'b1;
      tap_ir_loaded = IR_IDCODE;
      wait_cycles = 0;
      while (dig_ready !== 4'b1111 && wait_cycles < 100) begin
        @(posedge clk);
        wait_cycles++;
      end
      if (dig_ready !== 4'b1111)
        fail($sformatf("dig_ready %b after trst_n ended a run %0d clk cycles in", dig_ready, delay));
    end
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(STATUS_BITS, 64'h0, out);
    if (out[STATUS_BITS-1:0] !== '0)
      fail($sformatf("MBIST_STATUS reads %b after the aborted runs", out[STATUS_BITS-1:0]));
  endtask

  // Windows of pad 3 alone, so that each load after a run needs half the frames.
  task automatic test_mbist();
    logic [STATUS_BITS-1:0] status;
    logic [63:0] value;
    int cut [4];
    load_set("clean");
    only_pad = 3;
    load_config(1'b1);

    // started under traffic and aborted
    queue_stream(30);
    clk_cycles(700);
    mbist_start();
    reg_write_all(REG_CTRL, 64'h0);
    clk_cycles(3000);
    mbist_stop();
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b after an abort", status));
    wait_digitizers(drain_limit(30));

    // a full run started in mid-window
    cut = '{2, 1, 3, 0};
    for (int k = 0; k < 4; k++)
      if (cut[k] > 0)
        queue_beats(k, 7, 0, cut[k] - 1, 1'b0);
    wait_digitizers(1000);
    mbist_start();
    for (int k = 0; k < 4; k++) begin
      if (cut[k] > 0)
        queue_beats(k, 7, cut[k], 3, 1'b0);
      for (int w = 8; w < 14; w++)
        queue_window(k, w);
    end
    mbist_wait_done(status);
    if (status !== 18'h1)
      fail($sformatf("MBIST_STATUS %b after a full run, expected done alone", status));
    mbist_stop();
    wait_digitizers(1000);

    // the tables are overwritten by the run, so they are loaded again
    load_config(1'b1);
    wait_drained(drain_limit(6));
    queue_stream(12);
    wait_drained(drain_limit(12));

    // a full run with the result path backed up
    res_stall = 1'b1;
    queue_stream(320);
    begin
      int low_cycles;
      low_cycles = 0;
      for (int cycle = 0; cycle < 20000 && low_cycles < 300; cycle++) begin
        @(negedge clk);
        low_cycles = dig_ready === 4'b0000 ? low_cycles + 1 : 0;
      end
      if (low_cycles < 300)
        fail($sformatf("result path never backed up to the digitizers: dig_ready %b", dig_ready));
    end
    mbist_start();
    trim_digitizers();
    reg_write_all(REG_CTRL, 64'h0);
    mbist_wait_done(status);
    if (status !== 18'h1)
      fail($sformatf("MBIST_STATUS %b after a run with the result path full", status));
    mbist_stop();
    clk_slot();
    res_stall = 1'b0;
    wait_digitizers(1000);
    clk_cycles(600);
    reg_read(0, REG_RESULT_LEVEL, value);
    if (value !== 64'h0)
      fail($sformatf("RESULT_LEVEL %0d after MBIST", value));
  endtask

  function automatic bit has_part(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Each macro whose instance name holds one of the comma-separated parts of +mbist_fault fails.
  task automatic test_mbist_fault();
    string names;
    string macros [STATUS_BITS];
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] wanted;
    int start;
    if (!$value$plusargs("mbist_fault=%s", names)) begin
      fail("mbist_fault run without +mbist_fault=INSTANCE");
      return;
    end
    for (int k = 0; k < 4; k++) begin
      macros[1 + 4 * k + MBIST_WBUF] = $sformatf("dut.u_part%0d.u_wbuf.u_mem", k);
      macros[1 + 4 * k + MBIST_TPL_A] = $sformatf("dut.u_part%0d.u_tpl_a.u_mem", k);
      macros[1 + 4 * k + MBIST_TPL_B] = $sformatf("dut.u_part%0d.u_tpl_b.u_mem", k);
      macros[1 + 4 * k + MBIST_WALK] = $sformatf("dut.u_part%0d.u_walk.u_mem", k);
    end
    macros[STATUS_BITS - 1] = "dut.u_rbuf.u_mem";
    wanted = '0;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        if (i > start)
          for (int b = 1; b < STATUS_BITS; b++)
            if (has_part(macros[b], names.substr(start, i - 1)))
              wanted[b] = 1'b1;
        start = i + 1;
      end
    if (wanted == '0) begin
      fail($sformatf("+mbist_fault=%s names no macro", names));
      return;
    end
    wanted[0] = 1'b1;
    mbist_start();
    mbist_wait_done(status);
    $display("MBIST_STATUS %b with faults in %s", status, names);
    if (status !== wanted)
      fail($sformatf("MBIST_STATUS %b with faults in %s, expected %b", status, names, wanted));
    mbist_stop();
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b after RUN = 0", status));
  endtask

  // The results of u_part2 alone fill u_rbuf, its holding register, the prefetch FIFO and the
  // merger's edge stage, and leave the partition's output FIFO empty. Single res_ready pulses then
  // take a word every PASS_CYCLES + 1 cycles while the partition sends one result a pass, so each
  // pop comes a cycle later against the results. Once in the sweep a pop falls in the cycle of a new
  // result while the FIFO holds a single word.
  task automatic test_backup();
    localparam int RESULT_PATH_WORDS = 517;
    localparam int EDGE_WORDS = 2;
    localparam int SWEEP_WINDOWS = 56;
    logic [63:0] level;
    logic [63:0] status;
    int fill;
    int accepted;
    int first_checked;
    load_set("clean");
    only_pad = 3;
    load_config(1'b1);
    first_checked = results_checked;

    // result path full, the engine idle
    fill = RESULT_PATH_WORDS + EDGE_WORDS;
    res_stall = 1'b1;
    for (int w = 0; w < fill; w++)
      queue_window(2, w % 32);
    wait_digitizers(drain_limit(fill));
    clk_cycles((WINDOWS + 4) * PASS_CYCLES);
    reg_read(3, REG_STATUS, status);
    if (status[9:0] !== 10'h0)
      fail($sformatf("partition 2: STATUS %h after its windows were done", status[15:0]));
    reg_read(0, REG_RESULT_LEVEL, level);
    $display("RESULT_LEVEL %0d after %0d results of partition 2", level, fill);
    if (level < 512 || level > RESULT_PATH_WORDS)
      fail($sformatf("RESULT_LEVEL %0d with the result path full", level));

    // Pops one cycle slower than the results. The first comes between the first two new results,
    // when the FIFO holds one word.
    accepted = windows_in[2];
    for (int w = 0; w < SWEEP_WINDOWS; w++)
      queue_window(2, (fill + w) % 32);
    wait (windows_in[2] != accepted);
    clk_cycles(PASS_CYCLES + 40);
    res_pulse_wait = 0;
    res_pulse_period = PASS_CYCLES + 1;
    clk_cycles((SWEEP_WINDOWS + 4) * (PASS_CYCLES + 1));
    res_pulse_period = 0;
    clk_slot();
    res_stall = 1'b0;
    wait_drained(drain_limit(fill));
    if (results_checked - first_checked != fill + SWEEP_WINDOWS)
      fail($sformatf("partition 2: %0d results checked, %0d windows sent",
                     results_checked - first_checked, fill + SWEEP_WINDOWS));
  endtask

  // One write per node is cut by a reset at a swept time. The nodes' frames go back to back, node 4
  // first, so that in each step the four nodes see the reset at offsets twelve ring cycles apart.
  task automatic sweep_ring_reset();
    int targets [12] = '{0, 1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13};
    logic [63:0] written [5][48];
    bit swept [48];
    bit took_new [5][48];
    int ids [$];
    int nodes [$];
    string outcome [5];
    foreach (swept[a])
      swept[a] = 1'b0;
    foreach (took_new[n, a])
      took_new[n][a] = 1'b0;
    for (int step = 0; step < 12; step++) begin
      realtime header_time;
      logic [15:0] address;
      address = REG_THRESH + 16'(targets[step]);
      swept[address] = 1'b1;
      ring_settle();
      @(posedge ring_clk);
      #(RING_DRIVE_NS + 1.0);
      ring_tolerant = 1'b1;
      for (int n = 4; n >= 1; n--) begin
        written[n][address] = {32'h0, 8'hA0 + 8'(n), 8'(step), 16'h5A5B};
        void'(ring_raw(n[2:0], OP_REG_WRITE, address, written[n][address]));
      end
      header_time = $realtime - 1.0 + RING_PERIOD_NS;
      #(header_time + (34.0 + step) * RING_PERIOD_NS - RING_DRIVE_NS / 2.0 - $realtime);
      ring_rst_n = 1'b0;
      #(RESET_NS);
      ring_rst_n = 1'b1;
      ring_cycles(16);
      ring_wait_idle();
    end
    ring_tolerant = 1'b0;
    ring_back.delete();
    ring_lost.delete();

    // each swept register holds the old or the new value, every other one is unchanged
    for (int n = 1; n <= 4; n++)
      for (int a = 0; a < 48; a++)
        if (register_mask(a[15:0]) != 0) begin
          ids.push_back(ring_request(n[2:0], OP_REG_READ, a[15:0], 64'h0));
          nodes.push_back(n * 64 + a);
        end
    foreach (ids[i]) begin
      logic [63:0] value;
      logic [63:0] mask;
      int n;
      int a;
      n = nodes[i] / 64;
      a = nodes[i] % 64;
      ring_wait(ids[i], value);
      mask = register_mask(a[15:0]);
      if ((value & mask) === (shadow[n][a] & mask))
        continue;
      if (swept[a] && (value & mask) === (written[n][a] & mask)) begin
        shadow[n][a] = value & mask;
        took_new[n][a] = 1'b1;
      end else
        fail($sformatf("ring_rst_n sweep: node %0d register %h reads %h, old %h%s", n, a,
                       value & mask, shadow[n][a] & mask,
                       swept[a] ? $sformatf(" new %h", written[n][a] & mask) : ", not written"));
    end

    for (int n = 4; n >= 1; n--) begin
      outcome[n] = "";
      for (int step = 0; step < 12; step++)
        outcome[n] = {outcome[n], took_new[n][REG_THRESH + targets[step]] ? "n" : "o"};
      $display("ring_rst_n sweep, node %0d, ring cycles %0d to %0d after its header was sent: %s", n,
               34 - 12 * (4 - n), 45 - 12 * (4 - n), outcome[n]);
    end
  endtask

  // The same for rst_n, one clk cycle a step. Each step starts on a 1 us boundary of ring_clk,
  // where ring_clk and clk are in the same phase, so the steps land in successive clk cycles.
  task automatic sweep_core_reset();
    logic [15:0] others [$];
    string outcome [5];
    for (int n = 1; n <= 4; n++)
      outcome[n] = "";
    for (int a = 0; a < 48; a++)
      if (register_mask(a[15:0]) != 0 && a != REG_THRESH + 5)
        others.push_back(a[15:0]);
    for (int step = 0; step < 62; step++) begin
      logic [63:0] value [5];
      realtime header_time;
      realtime reset_time;
      realtime first_edge;
      int reads [5];
      int extra;
      int extra_node;
      logic [15:0] extra_address;
      bit extra_read;
      for (int n = 1; n <= 4; n++)
        value[n] = {32'h0, 8'hC0 + 8'(n), 8'(step), 16'h5A5B};

      ring_settle();
      while ((ring_cycle + 1) % 25 != 0)
        @(posedge ring_clk);
      @(posedge ring_clk);
      #(RING_DRIVE_NS + 1.0);
      ring_tolerant = 1'b1;
      for (int n = 4; n >= 1; n--)
        void'(ring_raw(n[2:0], OP_REG_WRITE, REG_THRESH + 16'd5, value[n]));
      header_time = $realtime - 1.0 + RING_PERIOD_NS;
      first_edge = CLK_PHASE_NS + period_ns / 2.0;
      reset_time = header_time + 32.0 * RING_PERIOD_NS;
      reset_time = first_edge + $ceil((reset_time - first_edge) / period_ns) * period_ns + drive_ns;
      #(reset_time + step * period_ns - $realtime);
      rst_n = 1'b0;
      shadow_reset();
      #(RESET_NS);
      rst_n = 1'b1;
      ring_cycles(16);
      ring_wait_idle();
      ring_tolerant = 1'b0;
      ring_back.delete();
      ring_lost.delete();

      // the written register holds its reset value or the new one, and every fourth step another
      // register is untouched
      for (int n = 1; n <= 4; n++)
        reads[n] = ring_request(n[2:0], OP_REG_READ, REG_THRESH + 16'd5, 64'h0);
      extra_read = step % 4 == 3;
      extra_node = 1 + (step / 4) % 4;
      extra_address = others[(step / 4) % others.size()];
      if (extra_read)
        extra = ring_request(extra_node[2:0], OP_REG_READ, extra_address, 64'h0);
      for (int n = 1; n <= 4; n++) begin
        logic [63:0] got;
        ring_wait(reads[n], got);
        if (got[31:0] !== 32'hFFFF_FFFF && got[31:0] !== value[n][31:0])
          fail($sformatf("rst_n sweep step %0d: node %0d THRESH[5] reads %h, reset value %h, new %h",
                         step, n, got[31:0], 32'hFFFF_FFFF, value[n][31:0]));
        shadow[n][REG_THRESH + 5] = {32'h0, got[31:0]};
        outcome[n] = {outcome[n], got[31:0] === value[n][31:0] ? "n" : "r"};
      end
      if (extra_read) begin
        logic [63:0] got;
        logic [63:0] mask;
        ring_wait(extra, got);
        mask = register_mask(extra_address);
        if ((got & mask) !== (shadow[extra_node][extra_address] & mask))
          fail($sformatf("rst_n sweep step %0d: node %0d register %h reads %h, expected %h", step,
                         extra_node, extra_address, got & mask,
                         shadow[extra_node][extra_address] & mask));
      end
    end
    for (int n = 4; n >= 1; n--)
      $display("rst_n sweep, node %0d, 62 clk cycles from ring cycle %0d after its header was sent: %s",
               n, 32 - 12 * (4 - n), outcome[n]);
  endtask

  task automatic test_reset();
    frame_t back;
    bit lost;
    int tag;
    load_set("clean");
    load_config(1'b1);
    queue_stream(40);
    clk_cycles(500);

    // rst_n alone in mid-traffic, a header offered through the release
    core_reset_on();
    for (int k = 0; k < 4; k++)
      for (int w = 40; w < 44; w++)
        queue_window(k, w);
    #(RESET_NS);
    core_reset_off();
    clk_cycles(20);
    check_registers(1, 4, USED_REGISTERS);
    load_config(1'b0);
    wait_drained(drain_limit(8));

    // ring_rst_n alone in mid-traffic, and a frame around the first cycle after it
    queue_stream(30);
    clk_cycles(300);
    for (int offset = -1; offset <= 1; offset++) begin
      ring_settle();
      ring_tolerant = 1'b1;
      @(posedge ring_clk);
      #(RING_DRIVE_NS / 2.0);
      ring_rst_n = 1'b0;
      #(RESET_NS);
      @(posedge ring_clk);
      #(RING_DRIVE_NS / 2.0);
      // Bytes that a node still in reset drops leave a shorter frame. With two dropped, this one
      // would read as a register write to node 1, THRESH[9].
      if (offset < 0) begin
        tag = ring_raw(0, OP_MEM_WRITE, 16'h2400, 64'hA5A5_5A5A_C3C3_0019);
        @(posedge ring_clk);
        #(RING_DRIVE_NS / 2.0);
        ring_rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b1;
        if (offset > 0) begin
          @(posedge ring_clk);
          #(RING_DRIVE_NS / 2.0);
        end
        tag = ring_raw(0, OP_MEM_WRITE, 16'h2400, 64'hA5A5_5A5A_C3C3_0019);
      end
      ring_raw_wait(tag, back, lost);
      $display("frame to the top node %0d ring cycles after ring_rst_n: %s", offset,
               lost ? "lost" : "passed");
      ring_cycles(NODE_SPACING);
      ring_tolerant = 1'b0;
    end
    reg_write(1, REG_THRESH + 16'd7, 64'h7777_7777);
    check_registers(1, 4, USED_REGISTERS | (48'h1 << (REG_THRESH + 9)));

    // trst_n alone in mid-traffic
    tap_reset_pin();
    tap_check_after_reset();
    wait_drained(drain_limit(30));

    // all three together at their minimum length
    queue_stream(20);
    clk_cycles(400);
    ring_tolerant = 1'b1;
    clk_slot();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    core_reset_checked = 1'b1;
    for (int k = 0; k < 4; k++)
      dig_flush[k] = 1'b1;
    shadow_reset();
    clk_cycles(2);
    for (int k = 0; k < 4; k++)
      queue_window(k, 3);
    #(RESET_NS);
    @(negedge tck);
    #(TCK_DRIVE_NS);
    tms = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    core_reset_checked = 1'b0;
    tap_ir_loaded = IR_IDCODE;
    mbist_run = 1'b0;
    tap_check_after_reset();
    ring_cycles(NODE_SPACING);
    ring_tolerant = 1'b0;
    check_registers(1, 4, USED_REGISTERS);
    load_config(1'b0);
    queue_stream(10);
    wait_drained(drain_limit(12));

    // test_mode bypasses the reset synchronizers, and the block works as before
    test_mode = 1'b1;
    core_reset_on();
    #(RESET_NS);
    clk_slot();
    rst_n = 1'b1;
    core_reset_checked = 1'b0;
    ring_reset_pulse();
    ring_cycles(4);
    load_config(1'b0);
    queue_stream(6);
    wait_drained(drain_limit(6));
    test_mode = 1'b0;

    // each reset in each cycle of a register write
    sweep_ring_reset();
    sweep_core_reset();
  endtask

  // the nth window of partition k whose result has these flags, numbered as pick_window numbers them
  function automatic int window_with_flags(int k, logic [1:0] flags, int nth);
    int count;
    int seen;
    count = 0;
    seen = 0;
    for (int w = 0; w < window_count[k]; w++) begin
      if (only_pad >= 0 && set_beats[k][4 * w][19:16] != only_pad[3:0])
        continue;
      if (set_results[k][w][63:62] == flags) begin
        if (seen == nth)
          return count;
        seen++;
      end
      count++;
    end
    fail($sformatf("set %s: partition %0d has no window %0d with flags %b", set_name, k, nth, flags));
    return 0;
  endfunction

  // The last beat is offered after the falling edge of cycle `at`, so the partition takes it on
  // rising edge at + 2.
  task automatic place_last_beat(int k, int window, longint at);
    if (clk_cycle >= at)
      fail($sformatf("last beat for cycle %0d placed in cycle %0d", at, clk_cycle));
    do
      @(negedge clk);
    while (clk_cycle < at);
    queue_beats(k, window, 3, 3, 1'b1);
  endtask

  // A ring edge that comes ALIGN_PHASE_NS to ALIGN_PHASE_NS + 0.94 ns after a rising clk edge,
  // and the count of clk edges up to it. The bench's clk period is rounded to the picosecond, so
  // ring_clk drifts against clk by 64 ps a microsecond, and a fixed count of ring cycles would not
  // keep the phase. A frame sent TIMED_LEAD ring cycles after such an edge has the node's request
  // rise midway between two clk edges, so it reaches the core on the same clk edge every time.
  task automatic ring_align(output longint ring_start, output longint clk_start);
    real step;
    realtime phase;
    step = RING_PERIOD_NS - period_ns * $floor(RING_PERIOD_NS / period_ns);
    ring_settle();
    do begin
      @(posedge ring_clk);
      #(0.001);
      phase = $realtime - 0.001 - clk_rise;
    end while (phase < ALIGN_PHASE_NS || phase >= ALIGN_PHASE_NS + step);
    ring_start = ring_cycle;
    clk_start = clk_cycle;
    #(RING_DRIVE_NS + 1.0 - 0.001);
  endtask

  task automatic ring_lead(longint ring_start);
    while (ring_cycle < ring_start + TIMED_LEAD)
      @(posedge ring_clk);
    #(RING_DRIVE_NS + 1.0);
  endtask

  // an unresolved window of an idle u_part2, from the placement of its last beat to its result at
  // res_data
  task automatic measure_result_latency();
    longint beat_cycle;
    int window;
    window = window_with_flags(2, 2'b11, 0);
    queue_beats(2, window, 0, 2, 1'b1);
    wait_digitizers(1000);
    beat_cycle = clk_cycle + 2;
    place_last_beat(2, window, beat_cycle);
    wait_drained(drain_limit(1));
    result_latency = result_times[2][$] - beat_cycle;
    $display("unresolved result of partition 2 at res_data %0d cycles after its last beat was placed",
             result_latency);
  endtask

  // An unresolved result of u_part2 reaches res_data `target` clk cycles after an aligned ring
  // edge, and TIMED_LEAD ring cycles after that edge a REG_READ of STATUS or a clearing CTRL write
  // (0x3) is sent to node 3, with the flag cleared before. The last beat is placed from the result
  // latency of the last try. The result takes a fixed time from the out port to res_data with the
  // other partitions idle, and the access reaches the core a fixed time after the aligned edge,
  // so the distance `achieved` stands for the distance between the result at the out port and the
  // access in the core, plus a constant.
  task automatic timed_unresolved(bit read, int target, output int achieved, output logic flag);
    logic [63:0] value;
    longint ring_start;
    longint clk_start;
    longint beat_cycle;
    frame_t back;
    bit lost;
    int window;
    int tag;
    string access;
    access = "clear";
    if (read)
      access = "read";
    reg_write(3, REG_CTRL, 64'h3);
    reg_read(3, REG_STATUS, value);
    if (value[9] !== 1'b0)
      fail($sformatf("partition 2: STATUS %h after a clear", value[15:0]));
    window = window_with_flags(2, 2'b11, 0);
    queue_beats(2, window, 0, 2, 1'b1);
    wait_digitizers(1000);
    ring_align(ring_start, clk_start);
    beat_cycle = clk_start + target - result_latency;
    if (beat_cycle < clk_start + 2) begin
      fail($sformatf("TIMED_LEAD too short for a result latency of %0d cycles", result_latency));
      end_run();
    end
    place_last_beat(2, window, beat_cycle);
    ring_lead(ring_start);
    if (read)
      tag = ring_raw(3, OP_REG_READ, REG_STATUS, 64'h0);
    else
      tag = ring_raw(3, OP_REG_WRITE, REG_CTRL, 64'h3);
    ring_raw_wait(tag, back, lost);
    if (lost || back.header[1])
      fail("timed frame to node 3 refused");
    wait_drained(drain_limit(1));
    achieved = int'(result_times[2][$] - clk_start);
    result_latency = result_times[2][$] - beat_cycle;
    ring_cycles(NODE_SPACING);
    if (read) begin
      tag = ring_raw(3, OP_COLLECT, 16'h0, 64'h0);
      ring_raw_wait(tag, back, lost);
      if (lost || !back.header[0])
        fail("collect of the timed STATUS read came back without DONE");
      value = back.data;
    end else
      reg_read(3, REG_STATUS, value);
    flag = value[9];
    $display("%s, result %0d cycles after the aligned edge: UNRESOLVED %b", access, achieved, flag);
  endtask

  // the same, repeated until the distance is exactly the one asked for
  task automatic timed_exactly(bit read, int target, output logic flag);
    int achieved;
    for (int attempt = 0; attempt < 4; attempt++) begin
      timed_unresolved(read, target, achieved, flag);
      if (achieved == target)
        return;
    end
    fail($sformatf("partition 2: result %0d cycles after the aligned edge not reached in four tries",
                   target));
  endtask

  // The last distance at which a STATUS read still returns the result, found by bisection between
  // a result at the time the frame is sent and one 250 cycles later. The flag must fall with the
  // distance, which also shows that the access kept its clk edge.
  task automatic find_read_edge(output int last_seen);
    int lead;
    int low;
    int high;
    int achieved;
    logic flag;
    lead = $rtoi(real'(TIMED_LEAD) * RING_PERIOD_NS / period_ns);
    timed_unresolved(1'b1, lead, low, flag);
    if (flag !== 1'b1)
      fail($sformatf("STATUS read misses a result %0d cycles after the aligned edge", low));
    timed_unresolved(1'b1, lead + 250, high, flag);
    if (flag !== 1'b0)
      fail($sformatf("STATUS read sees a result %0d cycles after the aligned edge", high));
    for (int step = 0; step < 12 && high - low > 1; step++) begin
      timed_unresolved(1'b1, (low + high) / 2, achieved, flag);
      if (flag === 1'b1 && achieved < high)
        low = achieved > low ? achieved : low;
      else if (flag === 1'b0 && achieved > low)
        high = achieved < high ? achieved : high;
      else
        fail($sformatf("STATUS read gives UNRESOLVED %b for a result at %0d, seen at %0d, not at %0d",
                       flag, achieved, low, high));
    end
    if (high - low != 1)
      fail($sformatf("STATUS read edge not found, between %0d and %0d", low, high));
    last_seen = low;
    $display("a STATUS read sees results up to %0d cycles after the aligned edge", last_seen);
  endtask

  // STATUS.UNRESOLVED is set by results with flags 11 alone, held, and cleared by CTRL bit 1 and by
  // rst_n. Windows of pad 3 only, on the clean set's configuration, which the workload set shares.
  task automatic test_unresolved();
    logic [63:0] value;
    logic flag;
    int last_seen;
    load_set("clean");
    only_pad = 3;
    load_config(1'b1);
    check_unresolved(4'b0000, "after reset");

    // clean pulses and resolved pairs
    queue_stream(6);
    wait_drained(drain_limit(6));
    check_unresolved(4'b0000, "after clean pulses");
    load_set("workload");
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 2; n++)
        queue_window(k, window_with_flags(k, 2'b01, n));
    wait_drained(drain_limit(8));
    check_unresolved(4'b0000, "after resolved pairs");

    // one unresolved result, held through later results of both kinds
    measure_result_latency();
    check_unresolved(4'b0100, "after an unresolved result of partition 2");
    for (int n = 0; n < 2; n++)
      queue_window(2, window_with_flags(2, 2'b01, n));
    wait_drained(drain_limit(8));
    load_set("clean");
    queue_window(2, 0);
    queue_window(2, 1);
    wait_drained(drain_limit(2));
    check_unresolved(4'b0100, "after later clean pulses and resolved pairs");

    // CTRL bit 1 reads 0 and clears only when written 1
    reg_write(3, REG_CTRL, 64'h1);
    check_unresolved(4'b0100, "after a CTRL write of 1");
    reg_write(3, REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFD);
    check_unresolved(4'b0100, "after a CTRL write of FFFFFFFFFFFFFFFD");
    reg_read(3, REG_CTRL, value);
    if (value !== 64'h1)
      fail($sformatf("partition 2: CTRL reads %h after a write of FFFFFFFFFFFFFFFD", value));
    reg_write(3, REG_CTRL, 64'h2);
    check_unresolved(4'b0000, "after a CTRL write of 2");
    reg_read(3, REG_CTRL, value);
    if (value !== 64'h0)
      fail($sformatf("partition 2: CTRL reads %h after a write of 2", value));

    // ENABLE = 0 still holds the engine, and the clear and ENABLE go in one write
    load_set("workload");
    queue_window(2, window_with_flags(2, 2'b11, 0));
    wait_digitizers(1000);
    clk_cycles(8 * PASS_CYCLES);
    reg_read(3, REG_STATUS, value);
    if (value[9:8] !== 2'b00 || outstanding() != 1)
      fail($sformatf("partition 2: STATUS %h and %0d results outstanding with ENABLE = 0",
                     value[15:0], outstanding()));
    reg_write(3, REG_CTRL, 64'h3);
    wait_drained(drain_limit(1));
    check_unresolved(4'b0100, "after its window ran on a CTRL write of 3");
    reg_read(3, REG_CTRL, value);
    if (value !== 64'h1)
      fail($sformatf("partition 2: CTRL reads %h after a write of 3", value));

    // A read latches its data on the clk edge on which a write sent the same way takes effect,
    // and sees results of the edges before it. The result just after the last one a read sees is
    // therefore on the clear's own edge, where it must survive, and the one before is cleared.
    find_read_edge(last_seen);
    timed_exactly(1'b0, last_seen, flag);
    if (flag !== 1'b0)
      fail("partition 2: an unresolved result one edge before the clear survives it");
    timed_exactly(1'b0, last_seen + 1, flag);
    if (flag !== 1'b1)
      fail("partition 2: a clear and an unresolved result on the same edge leave UNRESOLVED 0");
    timed_exactly(1'b0, last_seen + 2, flag);
    if (flag !== 1'b1)
      fail("partition 2: an unresolved result one edge after the clear leaves UNRESOLVED 0");
    check_unresolved(4'b0100, "after the timed clears");

    // ring_rst_n keeps it, rst_n alone clears it in mid-traffic
    for (int k = 0; k < 4; k++)
      queue_window(k, window_with_flags(k, 2'b11, 1));
    wait_drained(drain_limit(1));
    check_unresolved(4'b1111, "after an unresolved result in every partition");
    ring_settle();
    ring_tolerant = 1'b1;
    ring_reset_pulse();
    ring_cycles(NODE_SPACING);
    ring_tolerant = 1'b0;
    check_unresolved(4'b1111, "after ring_rst_n");
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 6; n++)
        queue_window(k, window_with_flags(k, 2'b11, n % 3));
    clk_cycles(2 * 4 * PASS_CYCLES);
    $display("rst_n with %0d of 24 unresolved results still to come", outstanding());
    if (outstanding() == 0 || outstanding() == 24)
      fail($sformatf("rst_n not in mid-traffic, %0d of 24 results still to come", outstanding()));
    core_reset_on();
    #(RESET_NS);
    core_reset_off();
    clk_cycles(20);
    check_unresolved(4'b0000, "after rst_n in mid-traffic");

    // set again after the reset
    load_config(1'b0);
    queue_window(0, window_with_flags(0, 2'b11, 0));
    wait_drained(drain_limit(1));
    check_unresolved(4'b0001, "after an unresolved result of partition 0 following rst_n");
  endtask

  //--------------------------------------------------------------------------
  // ring_rst_n release

  always @(negedge ring_clk)
    if (release_capture && ring_out_valid === 1'b1) begin
      release_bytes.push_back(ring_out);
      release_edges.push_back(ring_cycle);
    end

  function automatic frame_t make_frame(logic [2:0] node, logic [2:0] op, logic [15:0] address,
                                        logic [63:0] data);
    frame_t frame;
    frame.tag = -1;
    frame.header = {node, op, 2'b00};
    frame.address = address;
    frame.data = data;
    frame.sent = 0;
    return frame;
  endfunction

  function automatic string from_r1(longint offset);
    if (offset < 0)
      return $sformatf("r1 - %0d", -offset);
    return $sformatf("r1 + %0d", offset);
  endfunction

  // runs of bytes at ring_out, each by the edge on which it left
  function automatic string release_trace(logic [7:0] bytes [$], longint edges [$], longint r1);
    string text;
    int i;
    text = "";
    i = 0;
    while (i < bytes.size()) begin
      string run;
      int j;
      run = "";
      j = i;
      while (j < bytes.size() && edges[j] == edges[i] + (j - i)) begin
        run = {run, $sformatf(" %h", bytes[j])};
        j++;
      end
      if (text != "")
        text = {text, ", "};
      if (j - i == 1)
        text = {text, $sformatf("1 byte from edge %s:%s", from_r1(edges[i] - r1), run)};
      else
        text = {text, $sformatf("%0d bytes from edge %s:%s", j - i, from_r1(edges[i] - r1), run)};
      i = j;
    end
    if (text == "")
      text = "nothing";
    return text;
  endfunction

  // A ring_rst_n pulse of RESET_NS released `phase` ns after a ring_clk edge, and frames sent back
  // to back, the first with its header sampled by node 0 at r1 + offset, r1 being the first edge
  // after the release. Outcome 0 wants the frame lost, 1 back unchanged and 2 back with REFUSED.
  // ring_out must carry exactly those frames, each five cycles after it went in.
  task automatic release_case(string what, real phase, int offset, frame_t frames [$],
                              int outcomes [$]);
    longint assert_edge;
    longint r1;
    longint first;
    bit same;
    ring_settle();
    ring_tolerant = 1'b1;
    release_bytes.delete();
    release_edges.delete();
    release_wanted.delete();
    release_wanted_edges.delete();
    release_capture = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS / 2.0);
    assert_edge = ring_cycle + 1;
    r1 = assert_edge + 11;
    first = r1 + offset;
    fork
      begin
        @(posedge ring_clk);
        #(phase);
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
        if (ring_cycle != r1 - 1)
          fail($sformatf("%s: ring_rst_n released after edge %0d, not %0d", what, ring_cycle, r1 - 1));
      end
      begin
        while (ring_cycle < first - 1) begin
          @(posedge ring_clk);
          #(RING_DRIVE_NS / 2.0);
        end
        if (ring_cycle != first - 1 || tx_position >= 0 || ring_tx.size() > 0)
          fail($sformatf("%s: frames not placed at %s", what, from_r1(offset)));
        foreach (frames[i])
          void'(ring_raw(frames[i].header[7:5], frames[i].header[4:2], frames[i].address,
                         frames[i].data));
      end
    join

    foreach (frames[i])
      if (outcomes[i] != 0) begin
        frame_t back;
        back = frames[i];
        if (outcomes[i] == 2)
          back.header[1] = 1'b1;
        for (int b = 0; b < 11; b++) begin
          release_wanted.push_back(frame_byte(back, b));
          release_wanted_edges.push_back(first + 12 * i + 4 + b);
        end
      end
    while (ring_cycle < first + 12 * frames.size() + 8)
      @(posedge ring_clk);
    @(negedge ring_clk);
    release_capture = 1'b0;

    same = release_bytes.size() == release_wanted.size();
    foreach (release_bytes[i])
      if (same && (release_bytes[i] !== release_wanted[i] || release_edges[i] != release_wanted_edges[i]))
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: ring_out carried %s, expected %s", what,
                     release_trace(release_bytes, release_edges, r1),
                     release_trace(release_wanted, release_wanted_edges, r1)));
    ring_tolerant = 1'b0;
    ring_back.delete();
    ring_lost.delete();
  endtask

  task automatic release_collect(string what, logic [2:0] node, bit done, logic [63:0] data);
    frame_t back;
    bit lost;
    int tag;
    ring_settle();
    tag = ring_raw(node, OP_COLLECT, 16'h0, 64'h0);
    ring_raw_wait(tag, back, lost);
    if (lost)
      fail($sformatf("%s: COLLECT at node %0d lost", what, node));
    else if (back.header[0] !== done || (done && back.data !== data)) begin
      string wanted;
      wanted = $sformatf("DONE %b", done);
      if (done)
        wanted = $sformatf("%s data %h", wanted, data);
      fail($sformatf("%s: COLLECT at node %0d gives DONE %b data %h, expected %s", what, node,
                     back.header[0], back.data, wanted));
    end
  endtask

  task automatic release_one(string what, real phase, int offset, frame_t frame, int outcome);
    frame_t frames [$];
    int outcomes [$];
    frames.push_back(frame);
    outcomes.push_back(outcome);
    release_case(what, phase, offset, frames, outcomes);
  endtask

  // Node 0 samples bytes from r1 + 2, as does every node, and a header counts from r1 + 3, after a
  // cycle with valid low. Node 0's core_ready synchronizer shows 1 from r1 + 4, while a
  // partition's node sees a header a cycle after node 0 and takes the one at r1 + 3.
  task automatic test_ring_release();
    real phases [4] = '{3.0, 14.0, 26.0, 37.0};
    int cut_offsets [3] = '{0, 1, -8};
    frame_t cut;
    frame_t marker;
    frame_t read_top;
    frame_t read_part;
    logic [63:0] thresh;
    logic [63:0] value;
    cut = make_frame(5, OP_NOP, 16'h1211, 64'h1A19_1817_1615_1413);
    marker = make_frame(5, OP_NOP, 16'h2221, 64'h2A29_2827_2625_2423);
    read_top = make_frame(0, OP_REG_READ, 16'h0, 64'h0);
    read_part = make_frame(1, OP_REG_READ, REG_THRESH + 16'd3, 64'h0);
    thresh = {32'h0, $urandom};
    reg_write(1, REG_THRESH + 16'd3, thresh);

    foreach (phases[p]) begin
      string at;
      at = $sformatf("release %0.1f ns after a ring_clk edge", phases[p]);

      // a NOP cut by the release, then one that follows a cycle with valid low
      foreach (cut_offsets[i]) begin
        frame_t frames [$];
        int outcomes [$];
        frames.push_back(cut);
        frames.push_back(marker);
        outcomes.push_back(0);
        outcomes.push_back(1);
        release_case($sformatf("%s, NOP with its header at %s", at, from_r1(cut_offsets[i])),
                     phases[p], cut_offsets[i], frames, outcomes);
      end

      // a header at r1 + 2 after valid low through the reset
      release_one($sformatf("%s, REG_READ of node 0 at r1 + 2", at), phases[p], 2, read_top, 0);
      release_collect($sformatf("%s, after a REG_READ at r1 + 2", at), 0, 1'b0, 64'h0);
      release_one($sformatf("%s, REG_READ of node 1 at r1 + 2", at), phases[p], 2, read_part, 0);
      release_collect($sformatf("%s, after a REG_READ at r1 + 2", at), 1, 1'b0, 64'h0);

      // the first header that counts
      release_one($sformatf("%s, REG_READ of node 0 at r1 + 3", at), phases[p], 3, read_top, 2);
      release_collect($sformatf("%s, after a refused REG_READ at r1 + 3", at), 0, 1'b0, 64'h0);
      release_one($sformatf("%s, REG_READ of node 1 at r1 + 3", at), phases[p], 3, read_part, 1);
      release_collect($sformatf("%s, after a REG_READ at r1 + 3", at), 1, 1'b1, thresh);
      release_one($sformatf("%s, REG_READ of node 0 at r1 + 4", at), phases[p], 4, read_top, 1);
      release_collect($sformatf("%s, after a REG_READ at r1 + 4", at), 0, 1'b1, TOP_ID);
    end

    // normal traffic
    reg_read(0, 16'h0, value);
    if (value !== TOP_ID)
      fail($sformatf("top ID reads %h after the releases", value));
    reg_read(0, REG_RESULT_LEVEL, value);
    if (value !== 64'h0)
      fail($sformatf("RESULT_LEVEL reads %h after the releases", value));
    check_registers(1, 4, USED_REGISTERS);
  endtask

  //--------------------------------------------------------------------------
  // MBIST with rst_n and ring traffic

  // rst_n for exactly RESET_NS while the March runs, RUN staying 1. The March must start again
  // from its beginning, pass, and leave the block working after RUN = 0. The reset comes within
  // the first 5000 clk cycles, because the walk tables' March ends after about 5130 and the
  // reset must find all 17 macros in mid-March.
  task automatic test_bist_reset();
    logic [STATUS_BITS-1:0] status;
    logic [3:0] captured;
    logic [63:0] value;
    int delay;
    int ready_cycles;
    longint released;
    load_set("clean");
    only_pad = 3;
    delay = $urandom_range(5000, 500);
    mbist_start();
    clk_cycles(delay - 10);

    // reset in mid-March
    // With RUN still 1, in_ready is high for two cycles after the release until bist_run is
    // back, so the quiet check waits and the digitizers stay idle.
    quiet_expected = 1'b0;
    clk_slot();
    rst_n = 1'b0;
    core_reset_checked = 1'b1;
    shadow_reset();
    #(RESET_NS);
    rst_n = 1'b1;
    released = clk_cycle;
    @(negedge clk);
    core_reset_checked = 1'b0;
    ready_cycles = 0;
    for (int i = 0; i < 12; i++) begin
      if (dig_ready !== 4'b0000)
        ready_cycles++;
      @(negedge clk);
    end
    quiet_expected = 1'b1;
    $display("%t  rst_n %0d clk cycles after RUN = 1, dig_ready high in %0d cycles after it", $realtime,
             delay, ready_cycles);

    // a whole March after the release
    tap_ir(IR_MBIST_STATUS, captured);
    while (clk_cycle < released + 10000)
      @(posedge clk);
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b 10000 clk cycles after rst_n, before a whole March can end", status));
    mbist_wait_done(status);
    if (status !== 18'h1)
      fail($sformatf("MBIST_STATUS %b after the March restarted by rst_n, expected done alone", status));
    mbist_stop();

    // normal operation
    wait_digitizers(1000);
    load_config(1'b1);
    queue_stream(4);
    wait_drained(drain_limit(4));
    check_registers(1, 4, USED_REGISTERS);
    reg_read(0, REG_RESULT_LEVEL, value);
    if (value !== 64'h0)
      fail($sformatf("RESULT_LEVEL %0d after MBIST", value));
  endtask

  // a word as a complete March leaves it, the checkerboard background
  function automatic logic [63:0] march_background(logic [15:0] address);
    logic [63:0] word;
    word = address[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
    return address[11:10] == 2'd2 ? {32'h0, word[31:0]} : word;
  endfunction

  // Memory frames while MBIST runs. A node may refuse one while it holds a request, and an
  // accepted one waits for the end of MBIST, its COLLECT giving DONE = 0 until then. Every accepted
  // write must be made and every accepted read must return its word as the March left it.
  // Register frames keep working meanwhile.
  task automatic test_bist_access();
    logic [2:0]  nodes [5] = '{1, 1, 2, 4, 3};
    logic [2:0]  ops [5] = '{OP_MEM_WRITE, OP_MEM_READ, OP_MEM_READ, OP_MEM_WRITE, OP_MEM_READ};
    logic [15:0] addresses [5] = '{MEM_TPL_A | 16'h0A5, MEM_TPL_A | 16'h0A6, MEM_TPL_B | 16'h133,
                                   MEM_WALK | 16'h05C, MEM_TPL_A | 16'h0A2};
    logic [63:0] data [5];
    bit          accepted [5];
    int          tags [5];
    logic [STATUS_BITS-1:0] status;
    logic [63:0] thresh;
    logic [63:0] value;
    frame_t      back;
    bit          lost;
    int          reading;
    int          collecting [$];
    data = '{{$urandom, $urandom}, 64'h0, 64'h0, {32'h0, $urandom}, 64'h0};
    thresh = {32'h0, $urandom};
    reg_write(3, REG_THRESH + 16'd3, thresh);
    mbist_start();
    clk_cycles(200);

    // first frame to each node during the March, and a register read
    ring_settle();
    foreach (tags[i])
      if (i != 1 && i != 4)
        tags[i] = ring_raw(nodes[i], ops[i], addresses[i], data[i]);
    reading = ring_raw(3, OP_REG_READ, REG_THRESH + 16'd3, 64'h0);
    foreach (tags[i])
      if (i != 1 && i != 4) begin
        ring_raw_wait(tags[i], back, lost);
        accepted[i] = !lost && !back.header[1];
      end
    ring_raw_wait(reading, back, lost);
    if (lost || back.header[1])
      fail("REG_READ of node 3 refused while MBIST runs");

    // a second frame to node 1, and collects while the March runs
    ring_settle();
    tags[1] = ring_raw(nodes[1], ops[1], addresses[1], data[1]);
    collecting.delete();
    if (accepted[2])
      collecting.push_back(ring_raw(nodes[2], OP_COLLECT, 16'h0, 64'h0));
    reading = ring_raw(3, OP_COLLECT, 16'h0, 64'h0);
    ring_raw_wait(tags[1], back, lost);
    accepted[1] = !lost && !back.header[1];
    foreach (collecting[i]) begin
      ring_raw_wait(collecting[i], back, lost);
      if (lost || back.header[0] !== 1'b0)
        fail($sformatf("node %0d: MEM_READ of %h accepted during MBIST collected with DONE %b data %h while the March runs",
                       nodes[2], addresses[2], back.header[0], back.data));
    end
    ring_raw_wait(reading, back, lost);
    if (lost || back.header[0] !== 1'b1 || back.data !== thresh)
      fail($sformatf("node 3: REG_READ of THRESH[3] during MBIST collected with DONE %b data %h, THRESH[3] is %h",
                     back.header[0], back.data, thresh));
    if (accepted[1]) begin
      ring_settle();
      reading = ring_raw(nodes[1], OP_COLLECT, 16'h0, 64'h0);
      ring_raw_wait(reading, back, lost);
      if (lost || back.header[0] !== 1'b0)
        fail($sformatf("node %0d: MEM_READ of %h accepted during MBIST collected with DONE %b data %h while the March runs",
                       nodes[1], addresses[1], back.header[0], back.data));
    end

    // a read after the March, RUN still 1
    mbist_wait_done(status);
    if (status !== 18'h1)
      fail($sformatf("MBIST_STATUS %b with ring accesses during the March, expected done alone", status));
    ring_settle();
    tags[4] = ring_raw(nodes[4], ops[4], addresses[4], data[4]);
    ring_raw_wait(tags[4], back, lost);
    accepted[4] = !lost && !back.header[1];
    if (accepted[4]) begin
      ring_settle();
      reading = ring_raw(nodes[4], OP_COLLECT, 16'h0, 64'h0);
      ring_raw_wait(reading, back, lost);
      if (lost || back.header[0] !== 1'b0)
        fail($sformatf("node %0d: MEM_READ of %h accepted after done collected with DONE %b data %h while RUN = 1",
                       nodes[4], addresses[4], back.header[0], back.data));
    end
    foreach (accepted[i]) begin
      string outcome;
      outcome = "refused";
      if (accepted[i])
        outcome = "accepted";
      $display("%t  node %0d op %0d address %h during MBIST: %s", $realtime, nodes[i], ops[i],
               addresses[i], outcome);
    end
    mbist_stop();

    // every accepted read, then the words written
    foreach (accepted[i])
      if (accepted[i] && ops[i] == OP_MEM_READ) begin
        bit done;
        done = 1'b0;
        for (int attempt = 0; attempt < 8 && !done; attempt++) begin
          ring_settle();
          reading = ring_raw(nodes[i], OP_COLLECT, 16'h0, 64'h0);
          ring_raw_wait(reading, back, lost);
          done = !lost && back.header[0] === 1'b1;
        end
        if (!done)
          fail($sformatf("node %0d: MEM_READ of %h accepted during MBIST, no DONE in 8 collects after RUN = 0",
                         nodes[i], addresses[i]));
        else if (back.data !== march_background(addresses[i]))
          fail($sformatf("node %0d: MEM_READ of %h accepted during MBIST returns %h, the word holds %h",
                         nodes[i], addresses[i], back.data, march_background(addresses[i])));
      end
    foreach (accepted[i])
      if (ops[i] == OP_MEM_WRITE) begin
        mem_read(nodes[i], addresses[i], value);
        if (accepted[i] && value !== data[i])
          fail($sformatf("node %0d: word %h reads %h after MBIST, written %h by a frame accepted during it",
                         nodes[i], addresses[i], value, data[i]));
        else if (!accepted[i] && value !== march_background(addresses[i]))
          fail($sformatf("node %0d: word %h reads %h after MBIST, refused write of %h, March left %h",
                         nodes[i], addresses[i], value, data[i], march_background(addresses[i])));
      end
  endtask

  //--------------------------------------------------------------------------
  // watchdog and end of run

  function automatic void end_run();
    if (ending)
      return;
    ending = 1'b1;
    for (int k = 0; k < 4; k++)
      if (expected[k].size() > 0)
        fail($sformatf("partition %0d: %0d expected results never came", k, expected[k].size()));
    finished = 1'b1;
    $display("%t  %0d results checked, %0d ring refusals", $realtime, results_checked,
             ring_refusals);
    if (errors == 0 && test_name != "" && (results_checked > 0 || test_name == "tap" ||
        test_name == "ring" || test_name == "mbist_fault" || test_name == "ring_release" ||
        test_name == "bist_reset" || test_name == "bist_access")) begin
      $display("BENCH PASS");
    end else begin
      if (errors == 0)
        first_error = results_checked == 0 ? "no result checked" : "unknown test";
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    real limit_us;

    // ports
    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    dig_valid = '0;
    for (int k = 0; k < 4; k++)
      dig_data[k] = '0;
    res_ready = 1'b0;
    ring_in = '0;
    ring_in_valid = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;

    // bench state
    errors = 0;
    first_error = "";
    clk_cycle = 0;
    ring_cycle = 0;
    outputs_checked = 1'b0;
    quiet_expected = 1'b0;
    core_reset_checked = 1'b1;
    ending = 1'b0;
    finished = 1'b0;
    cfg_count = 0;
    only_pad = -1;
    results_checked = 0;
    res_ready_percent = 100;
    res_stall = 1'b0;
    res_pulse_period = 0;
    res_pulse_wait = 0;
    ring_next_tag = 0;
    ring_next_id = 0;
    ring_refusals = 0;
    ring_tolerant = 1'b0;
    release_capture = 1'b0;
    tx_position = -1;
    rx_active = 1'b0;
    rx_length = 0;
    rx_start = 0;
    tap_state = TLR;
    tap_ir_loaded = IR_IDCODE;
    mbist_run = 1'b0;
    for (int n = 0; n < 8; n++)
      node_last_header[n] = -NODE_SPACING;
    for (int k = 0; k < 4; k++) begin
      window_count[k] = 0;
      dig_busy[k] = 1'b0;
      dig_flush[k] = 1'b0;
      dig_position[k] = 0;
      dig_gap_percent[k] = 0;
      windows_in[k] = 0;
    end
    shadow_reset();

    // run options
    $timeformat(-9, 0, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    drive_ns = period_ns / 5.0;
    void'($urandom(seed));
    case (test_name)
      "tap": limit_us = 200.0;
      "mbist_fault": limit_us = 500.0;
      "reset": limit_us = 2000.0;
      "mbist": limit_us = 1500.0;
      "mixed": limit_us = 1100.0;
      "ring_release": limit_us = 400.0;
      "bist_reset": limit_us = 800.0;
      "bist_access": limit_us = 400.0;
      default: limit_us = 800.0;
    endcase

    run_clocks();
    for (int k = 0; k < 4; k++)
      fork
        automatic int port = k;
        digitizer(port);
      join_none
    fork
      result_port();
      ring_agent();
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        end_run();
      end
    join_none

    // every reset at its minimum length
    #(100.0);
    outputs_checked = 1'b1;
    #(RESET_NS - 100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    core_reset_checked = 1'b0;
    ring_cycles(20);

    case (test_name)
      "clean": begin
        run_stream("clean", 2, "clean_cycles");
        $display("FIGURE lanes %0d", LANES);
      end
      "workload": run_stream("workload", 3, "pair_cycles");
      "walk": run_stream("walk", 2, "");
      "burst": test_burst();
      "results": test_results();
      "reset": test_reset();
      "ring": test_ring();
      "tap": test_tap();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "mixed": test_mixed();
      "backup": test_backup();
      "unresolved": test_unresolved();
      "ring_release": test_ring_release();
      "bist_reset": test_bist_reset();
      "bist_access": test_bist_access();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
    end_run();
  end

endmodule
