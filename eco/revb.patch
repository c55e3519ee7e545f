diff --git a/designs/psf_part.json b/designs/psf_part.json
index a5793ea..03411c8 100644
--- a/designs/psf_part.json
+++ b/designs/psf_part.json
@@ -72,7 +72,8 @@
       "+test=tap",
       "+test=mbist",
       "+test=mbist_fault +mbist_fault=u_part2.u_tpl_b",
-      "+test=mixed"
+      "+test=mixed",
+      "+test=unresolved"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/designs/psf_top.json b/designs/psf_top.json
index 8d08bf6..cb4f064 100644
--- a/designs/psf_top.json
+++ b/designs/psf_top.json
@@ -82,7 +82,8 @@
       "+test=tap",
       "+test=mbist",
       "+test=mbist_fault +mbist_fault=u_part2.u_tpl_b",
-      "+test=mixed"
+      "+test=mixed",
+      "+test=unresolved"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/psf_model.py b/model/psf_model.py
index 50b00ce..7b48d95 100755
--- a/model/psf_model.py
+++ b/model/psf_model.py
@@ -160,6 +160,23 @@ def result_word(part_id, pad, ts, result, walk):
                        result.flags)
 
 
+def unresolved_next(unresolved, word=None, clear=False):
+    """STATUS.UNRESOLVED after one clk cycle with an optional result word sent and an optional
+    CTRL write with CLEAR_UNRESOLVED. A new unresolved result wins over a clear in the same cycle."""
+    if word is not None and (word >> 63) & 1:
+        return 1
+    if clear:
+        return 0
+    return unresolved
+
+
+def unresolved_after(cycles, unresolved=0):
+    """STATUS.UNRESOLVED after a sequence of (result word or None, clear) pairs, one a clk cycle."""
+    for word, clear in cycles:
+        unresolved = unresolved_next(unresolved, word, clear)
+    return unresolved
+
+
 # window beats
 
 def pack_window(ts, pad, samples, header_extra=0):
@@ -216,6 +233,7 @@ class Partition:
         self.part_id = part_id
         self.node = part_id + 1
         self.enable = 0
+        self.unresolved = 0
         self.thresh = [0xFFFFFFFF] * PADS
         self.switch = [0x7FFF] * PADS
         self.tpl_a = [0] * 512
@@ -230,6 +248,7 @@ class Partition:
         if op == OP_REG_WRITE:
             if address == REG_CTRL:
                 self.enable = data & 1
+                self.unresolved = unresolved_next(self.unresolved, clear=bool(data & 2))
             elif REG_THRESH <= address < REG_THRESH + PADS:
                 self.thresh[address - REG_THRESH] = data & 0xFFFFFFFF
             elif REG_SWITCH <= address < REG_SWITCH + PADS:
@@ -266,7 +285,9 @@ class Partition:
         ts, pad, samples = unpack_window(beats)
         result = fit_window(samples, self.templates(pad), self.thresh[pad],
                             to_signed(self.switch[pad], 16))
-        return result_word(self.part_id, pad, ts, result, self.walk_table(pad)), result
+        word = result_word(self.part_id, pad, ts, result, self.walk_table(pad))
+        self.unresolved = unresolved_next(self.unresolved, word)
+        return word, result
 
 
 # self-test
@@ -340,6 +361,24 @@ def selftest(flip_bit=None):
     result = fit_window(samples, templates, 1000, 0x7FFF)
     check("unresolved flags", result.flags, 3)
 
+    # STATUS.UNRESOLVED over results and clears
+    single = pack_result(3, 0, 0, 6, 0, 0)
+    pair = pack_result(3, 0, 0, 6, 3, 1)
+    unresolved = pack_result(3, 0, 0, 6, 3, 3)
+    check("unresolved after single and pair", unresolved_after([(single, False), (pair, False)]), 0)
+    check("unresolved set", unresolved_after([(pair, False), (unresolved, False)]), 1)
+    check("unresolved held", unresolved_after([(unresolved, False), (single, False), (pair, False),
+                                               (None, False)]), 1)
+    check("unresolved cleared", unresolved_after([(unresolved, False), (None, True)]), 0)
+    check("unresolved set wins", unresolved_after([(None, True), (unresolved, True)]), 1)
+    check("unresolved set after clear", unresolved_after([(None, True), (unresolved, False)]), 1)
+    partition = Partition(2)
+    partition.unresolved = 1
+    partition.apply_frame(frame_header(3, OP_REG_WRITE), REG_CTRL, 1)
+    check("clear bit 0 keeps unresolved", (partition.unresolved, partition.enable), (1, 1))
+    partition.apply_frame(frame_header(3, OP_REG_WRITE), REG_CTRL, 2)
+    check("clear bit 1 ends unresolved", (partition.unresolved, partition.enable), (0, 0))
+
     # shape switch on the peak
     check("shape at switch", shape_select([0] * 15 + [500], 500), 1)
     check("shape below switch", shape_select([0] * 15 + [499], 500), 0)
diff --git a/rtl/psf_cfg.sv b/rtl/psf_cfg.sv
index 91f6a16..093e21b 100644
--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -23,6 +23,7 @@ module psf_cfg
   output logic [PADS-1:0][TARGET_W-1:0]    switch_level,
   input  logic [7:0]                       queue_count,
   input  logic                             engine_busy,
+  input  logic                             result_unresolved,
 
   // held memory access
   output logic                             mem_write,
@@ -63,6 +64,7 @@ module psf_cfg
   logic [63:0] reg_rdata;
   logic [63:0] finish_rdata;
   logic        hold_clk;
+  logic        status_unresolved;
 
   // command decode
   assign start = cmd_valid & (state == IDLE);
@@ -108,6 +110,17 @@ module psf_cfg
       ctrl_enable <= cmd_wdata[0];
   end
 
+  // unresolved result seen
+  // A new unresolved result wins over a clear in the same cycle, so that none goes unreported.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      status_unresolved <= 1'b0;
+    else if (result_unresolved)
+      status_unresolved <= 1'b1;
+    else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
+      status_unresolved <= 1'b0;
+  end
+
   // per-pad registers
   // Their clock gates are open during reset, so the reset values also load on a
   // clock edge. A two-state simulation whose rst_n starts low sees no reset edge.
@@ -155,7 +168,7 @@ module psf_cfg
     if (cmd_addr == 16'h0000)
       reg_rdata[0] = ctrl_enable;
     else if (cmd_addr == 16'h0001)
-      reg_rdata[8:0] = {engine_busy, queue_count};
+      reg_rdata[9:0] = {status_unresolved, engine_busy, queue_count};
     else if (thresh_hit)
       reg_rdata[THRESH_W-1:0] = thresh[index];
     else if (switch_hit)
diff --git a/rtl/psf_part.sv b/rtl/psf_part.sv
index 9a3a959..a52ad7e 100644
--- a/rtl/psf_part.sv
+++ b/rtl/psf_part.sv
@@ -166,6 +166,7 @@ module psf_part
   logic                           walk_grant;
   logic                           walk_cfg_done;
   logic [31:0]                    walk_rdata;
+  logic                           result_unresolved;
 
   // reset synchronizers
   psf_reset_sync u_core_reset (
@@ -421,6 +422,7 @@ module psf_part
   );
 
   // configuration ring and registers
+  assign result_unresolved = out_valid & out_ready & out_data[63];
   assign node_id = {1'b0, part_id} + 3'd1;
 
   psf_ring_node u_ring_node (
@@ -456,6 +458,7 @@ module psf_part
     .switch_level(switch_level),
     .queue_count (queue_count),
     .engine_busy (engine_busy),
+    .result_unresolved(result_unresolved),
     .mem_write   (mem_write),
     .mem_addr    (mem_addr),
     .mem_wdata   (mem_wdata),
diff --git a/rtl/psf_top_regs.sv b/rtl/psf_top_regs.sv
index eb855f4..fecba3f 100644
--- a/rtl/psf_top_regs.sv
+++ b/rtl/psf_top_regs.sv
@@ -12,7 +12,7 @@ module psf_top_regs
   input  logic [9:0]  result_level
 );
 
-  localparam logic [63:0] ID = 64'h0000_0000_5053_4601;
+  localparam logic [63:0] ID = 64'h0000_0000_5053_4602;
 
   logic [63:0] read_value;
 
diff --git a/tb/psf_tb.sv b/tb/psf_tb.sv
index 2dbf370..cb3c71d 100644
--- a/tb/psf_tb.sv
+++ b/tb/psf_tb.sv
@@ -10,6 +10,8 @@ module psf_tb;
   localparam int PASS_CYCLES = 144 / LANES + 10;
   localparam int RING_LATENCY = 5;
   localparam int NODE_SPACING = 32;
+  localparam int TIMED_LEAD = 75;
+  localparam real ALIGN_PHASE_NS = 3.9;
   localparam real RESET_NS = 400.0;
   localparam real RING_PERIOD_NS = 40.0;
   localparam real TCK_PERIOD_NS = 100.0;
@@ -35,7 +37,7 @@ module psf_tb;
   localparam logic [15:0] MEM_TPL_B = 16'h400;
   localparam logic [15:0] MEM_WALK = 16'h800;
   localparam logic [15:0] MEM_NONE = 16'hC00;
-  localparam logic [63:0] TOP_ID = 64'h0000_0000_5053_4601;
+  localparam logic [63:0] TOP_ID = 64'h0000_0000_5053_4602;
 
   // test access port
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -181,6 +183,7 @@ module psf_tb;
   realtime     result_at [4][$];
   logic [63:0] result_words [4][$];
   int          results_checked;
+  bit [3:0]    unresolved_sent;
   int          res_ready_percent;
   bit          res_stall;
   int          res_pulse_period;
@@ -207,6 +210,10 @@ module psf_tb;
   int       ring_refusals;
   logic [63:0] shadow [5][64];
 
+  // timed ring accesses against unresolved results
+  realtime clk_rise;
+  longint  result_latency;
+
   // test access port
   tap_state_t tap_state;
   logic [3:0] tap_ir_loaded;
@@ -280,8 +287,10 @@ module psf_tb;
   //--------------------------------------------------------------------------
   // clocks
 
-  always @(posedge clk)
+  always @(posedge clk) begin
     clk_cycle = clk_cycle + 1;
+    clk_rise = $realtime;
+  end
 
   always @(posedge ring_clk)
     ring_cycle = ring_cycle + 1;
@@ -541,6 +550,8 @@ module psf_tb;
     result_times[k].push_back(clk_cycle);
     result_at[k].push_back($realtime);
     result_words[k].push_back(word);
+    if (word[63])
+      unresolved_sent[k] = 1'b1;
     if (expected[k].size() == 0) begin
       fail($sformatf("partition %0d: unexpected result %s", k, result_fields(word)));
       return;
@@ -754,6 +765,7 @@ module psf_tb;
   endfunction
 
   function automatic void shadow_reset();
+    unresolved_sent = '0;
     for (int n = 0; n < 5; n++)
       for (int a = 0; a < 64; a++)
         if (a >= REG_THRESH && a < REG_THRESH + 16)
@@ -766,6 +778,9 @@ module psf_tb;
 
   function automatic void request_finished(request_t request);
     ring_finished[request.id] = 1'b1;
+    if (request.op == OP_REG_WRITE && request.node >= 1 && request.node <= 4 &&
+        request.address == REG_CTRL && request.data[1])
+      unresolved_sent[request.node - 1] = 1'b0;
     if (request.op == OP_REG_WRITE && request.node >= 1 && request.node <= 4 &&
         request.address < 64)
       shadow[request.node][request.address] = request.data & register_mask(request.address);
@@ -1031,6 +1046,20 @@ module psf_tb;
     end
   endtask
 
+  // STATUS of nodes 1 to 4, bit 9 against one bit a partition
+  task automatic check_unresolved(logic [3:0] wanted, string when);
+    int ids [4];
+    for (int k = 0; k < 4; k++)
+      ids[k] = ring_request(3'(k + 1), OP_REG_READ, REG_STATUS, 64'h0);
+    for (int k = 0; k < 4; k++) begin
+      logic [63:0] value;
+      ring_wait(ids[k], value);
+      if (value[63:10] !== '0 || value[9] !== wanted[k])
+        fail($sformatf("partition %0d: STATUS %h %s, UNRESOLVED should be %b", k, value, when,
+                       wanted[k]));
+    end
+  endtask
+
   //--------------------------------------------------------------------------
   // test access port
 
@@ -1245,6 +1274,7 @@ module psf_tb;
       $display("FIGURE %s_end_ns %0d", name, $rtoi($realtime));
       steady_window(name);
     end
+    check_unresolved(unresolved_sent, {"after the ", name, " set"});
   endtask
 
   // The sustained part of a run, where power is measured: the middle half of each partition's
@@ -1344,6 +1374,7 @@ module psf_tb;
     load_config(1'b1);
     stream_set(1);
     res_ready_percent = 100;
+    check_unresolved(unresolved_sent, "after the mixed, walk and edge sets");
   endtask
 
   task automatic test_burst();
@@ -1382,7 +1413,7 @@ module psf_tb;
         fail($sformatf("partition %0d: dig%0d_ready fell after %0d windows, buffer holds %0d", k, k,
                        taken, WINDOWS));
       reg_read(k + 1, REG_STATUS, status);
-      if (status[7:0] !== 8'(WINDOWS) || status[8] !== 1'b0)
+      if (status[7:0] !== 8'(WINDOWS) || status[9:8] !== 2'b00)
         fail($sformatf("partition %0d: STATUS %h with a full buffer and the engine off", k,
                        status[15:0]));
     end
@@ -1392,7 +1423,7 @@ module psf_tb;
     reg_write_all(REG_CTRL, 64'h1);
     for (int k = 0; k < 4; k++) begin
       reg_read(k + 1, REG_STATUS, status);
-      if (status[8] !== 1'b1 || status[7:0] == 8'h0 || status[7:0] > 8'(WINDOWS))
+      if (status[9:8] !== 2'b01 || status[7:0] == 8'h0 || status[7:0] > 8'(WINDOWS))
         fail($sformatf("partition %0d: STATUS %h while the engine works through the burst", k,
                        status[15:0]));
     end
@@ -1583,8 +1614,11 @@ module psf_tb;
       if (value !== 64'h0)
         fail($sformatf("node %0d: unused register 030 reads %h", n, value));
       reg_read(n, REG_STATUS, value);
-      if (value[8:0] !== 9'h0)
+      if (value[9:0] !== 10'h0)
         fail($sformatf("node %0d: STATUS reads %h when idle", n, value));
+      reg_read(n, REG_CTRL, value);
+      if (value !== 64'h0)
+        fail($sformatf("node %0d: CTRL reads %h after a write of FFFFFFFFFFFFFFFE", n, value));
       mem_read(n, MEM_NONE | 16'h12, value);
       if (value !== 64'h0)
         fail($sformatf("node %0d: unused memory space reads %h", n, value));
@@ -1964,7 +1998,7 @@ module psf_tb;
     wait_digitizers(drain_limit(fill));
     clk_cycles((WINDOWS + 4) * PASS_CYCLES);
     reg_read(3, REG_STATUS, status);
-    if (status[8:0] !== 9'h0)
+    if (status[9:0] !== 10'h0)
       fail($sformatf("partition 2: STATUS %h after its windows were done", status[15:0]));
     reg_read(0, REG_RESULT_LEVEL, level);
     $display("RESULT_LEVEL %0d after %0d results of partition 2", level, fill);
@@ -2259,6 +2293,291 @@ module psf_tb;
     sweep_core_reset();
   endtask
 
+  // the nth window of partition k whose result has these flags, numbered as pick_window numbers them
+  function automatic int window_with_flags(int k, logic [1:0] flags, int nth);
+    int count;
+    int seen;
+    count = 0;
+    seen = 0;
+    for (int w = 0; w < window_count[k]; w++) begin
+      if (only_pad >= 0 && set_beats[k][4 * w][19:16] != only_pad[3:0])
+        continue;
+      if (set_results[k][w][63:62] == flags) begin
+        if (seen == nth)
+          return count;
+        seen++;
+      end
+      count++;
+    end
+    fail($sformatf("set %s: partition %0d has no window %0d with flags %b", set_name, k, nth, flags));
+    return 0;
+  endfunction
+
+  // The last beat is offered after the falling edge of cycle `at`, so the partition takes it on
+  // rising edge at + 2.
+  task automatic place_last_beat(int k, int window, longint at);
+    if (clk_cycle >= at)
+      fail($sformatf("last beat for cycle %0d placed in cycle %0d", at, clk_cycle));
+    do
+      @(negedge clk);
+    while (clk_cycle < at);
+    queue_beats(k, window, 3, 3, 1'b1);
+  endtask
+
+  // A ring edge that comes ALIGN_PHASE_NS to ALIGN_PHASE_NS + 0.94 ns after a rising clk edge,
+  // and the count of clk edges up to it. The bench's clk period is rounded to the picosecond, so
+  // ring_clk drifts against clk by 64 ps a microsecond, and a fixed count of ring cycles would not
+  // keep the phase. A frame sent TIMED_LEAD ring cycles after such an edge has the node's request
+  // rise midway between two clk edges, so it reaches the core on the same clk edge every time.
+  task automatic ring_align(output longint ring_start, output longint clk_start);
+    real step;
+    realtime phase;
+    step = RING_PERIOD_NS - period_ns * $floor(RING_PERIOD_NS / period_ns);
+    ring_settle();
+    do begin
+      @(posedge ring_clk);
+      #(0.001);
+      phase = $realtime - 0.001 - clk_rise;
+    end while (phase < ALIGN_PHASE_NS || phase >= ALIGN_PHASE_NS + step);
+    ring_start = ring_cycle;
+    clk_start = clk_cycle;
+    #(RING_DRIVE_NS + 1.0 - 0.001);
+  endtask
+
+  task automatic ring_lead(longint ring_start);
+    while (ring_cycle < ring_start + TIMED_LEAD)
+      @(posedge ring_clk);
+    #(RING_DRIVE_NS + 1.0);
+  endtask
+
+  // an unresolved window of an idle u_part2, from the placement of its last beat to its result at
+  // res_data
+  task automatic measure_result_latency();
+    longint beat_cycle;
+    int window;
+    window = window_with_flags(2, 2'b11, 0);
+    queue_beats(2, window, 0, 2, 1'b1);
+    wait_digitizers(1000);
+    beat_cycle = clk_cycle + 2;
+    place_last_beat(2, window, beat_cycle);
+    wait_drained(drain_limit(1));
+    result_latency = result_times[2][$] - beat_cycle;
+    $display("unresolved result of partition 2 at res_data %0d cycles after its last beat was placed",
+             result_latency);
+  endtask
+
+  // An unresolved result of u_part2 reaches res_data `target` clk cycles after an aligned ring
+  // edge, and TIMED_LEAD ring cycles after that edge a REG_READ of STATUS or a clearing CTRL write
+  // (0x3) is sent to node 3, with the flag cleared before. The last beat is placed from the result
+  // latency of the last try. The result takes a fixed time from the out port to res_data with the
+  // other partitions idle, and the access reaches the core a fixed time after the aligned edge,
+  // so the distance `achieved` stands for the distance between the result at the out port and the
+  // access in the core, plus a constant.
+  task automatic timed_unresolved(bit read, int target, output int achieved, output logic flag);
+    logic [63:0] value;
+    longint ring_start;
+    longint clk_start;
+    longint beat_cycle;
+    frame_t back;
+    bit lost;
+    int window;
+    int tag;
+    string access;
+    access = "clear";
+    if (read)
+      access = "read";
+    reg_write(3, REG_CTRL, 64'h3);
+    reg_read(3, REG_STATUS, value);
+    if (value[9] !== 1'b0)
+      fail($sformatf("partition 2: STATUS %h after a clear", value[15:0]));
+    window = window_with_flags(2, 2'b11, 0);
+    queue_beats(2, window, 0, 2, 1'b1);
+    wait_digitizers(1000);
+    ring_align(ring_start, clk_start);
+    beat_cycle = clk_start + target - result_latency;
+    if (beat_cycle < clk_start + 2) begin
+      fail($sformatf("TIMED_LEAD too short for a result latency of %0d cycles", result_latency));
+      end_run();
+    end
+    place_last_beat(2, window, beat_cycle);
+    ring_lead(ring_start);
+    if (read)
+      tag = ring_raw(3, OP_REG_READ, REG_STATUS, 64'h0);
+    else
+      tag = ring_raw(3, OP_REG_WRITE, REG_CTRL, 64'h3);
+    ring_raw_wait(tag, back, lost);
+    if (lost || back.header[1])
+      fail("timed frame to node 3 refused");
+    wait_drained(drain_limit(1));
+    achieved = int'(result_times[2][$] - clk_start);
+    result_latency = result_times[2][$] - beat_cycle;
+    ring_cycles(NODE_SPACING);
+    if (read) begin
+      tag = ring_raw(3, OP_COLLECT, 16'h0, 64'h0);
+      ring_raw_wait(tag, back, lost);
+      if (lost || !back.header[0])
+        fail("collect of the timed STATUS read came back without DONE");
+      value = back.data;
+    end else
+      reg_read(3, REG_STATUS, value);
+    flag = value[9];
+    $display("%s, result %0d cycles after the aligned edge: UNRESOLVED %b", access, achieved, flag);
+  endtask
+
+  // the same, repeated until the distance is exactly the one asked for
+  task automatic timed_exactly(bit read, int target, output logic flag);
+    int achieved;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      timed_unresolved(read, target, achieved, flag);
+      if (achieved == target)
+        return;
+    end
+    fail($sformatf("partition 2: result %0d cycles after the aligned edge not reached in four tries",
+                   target));
+  endtask
+
+  // The last distance at which a STATUS read still returns the result, found by bisection between
+  // a result at the time the frame is sent and one 250 cycles later. The flag must fall with the
+  // distance, which also shows that the access kept its clk edge.
+  task automatic find_read_edge(output int last_seen);
+    int lead;
+    int low;
+    int high;
+    int achieved;
+    logic flag;
+    lead = $rtoi(real'(TIMED_LEAD) * RING_PERIOD_NS / period_ns);
+    timed_unresolved(1'b1, lead, low, flag);
+    if (flag !== 1'b1)
+      fail($sformatf("STATUS read misses a result %0d cycles after the aligned edge", low));
+    timed_unresolved(1'b1, lead + 250, high, flag);
+    if (flag !== 1'b0)
+      fail($sformatf("STATUS read sees a result %0d cycles after the aligned edge", high));
+    for (int step = 0; step < 12 && high - low > 1; step++) begin
+      timed_unresolved(1'b1, (low + high) / 2, achieved, flag);
+      if (flag === 1'b1 && achieved < high)
+        low = achieved > low ? achieved : low;
+      else if (flag === 1'b0 && achieved > low)
+        high = achieved < high ? achieved : high;
+      else
+        fail($sformatf("STATUS read gives UNRESOLVED %b for a result at %0d, seen at %0d, not at %0d",
+                       flag, achieved, low, high));
+    end
+    if (high - low != 1)
+      fail($sformatf("STATUS read edge not found, between %0d and %0d", low, high));
+    last_seen = low;
+    $display("a STATUS read sees results up to %0d cycles after the aligned edge", last_seen);
+  endtask
+
+  // STATUS.UNRESOLVED is set by results with flags 11 alone, held, and cleared by CTRL bit 1 and by
+  // rst_n. Windows of pad 3 only, on the clean set's configuration, which the workload set shares.
+  task automatic test_unresolved();
+    logic [63:0] value;
+    logic flag;
+    int last_seen;
+    load_set("clean");
+    only_pad = 3;
+    load_config(1'b1);
+    check_unresolved(4'b0000, "after reset");
+
+    // clean pulses and resolved pairs
+    queue_stream(6);
+    wait_drained(drain_limit(6));
+    check_unresolved(4'b0000, "after clean pulses");
+    load_set("workload");
+    for (int k = 0; k < 4; k++)
+      for (int n = 0; n < 2; n++)
+        queue_window(k, window_with_flags(k, 2'b01, n));
+    wait_drained(drain_limit(8));
+    check_unresolved(4'b0000, "after resolved pairs");
+
+    // one unresolved result, held through later results of both kinds
+    measure_result_latency();
+    check_unresolved(4'b0100, "after an unresolved result of partition 2");
+    for (int n = 0; n < 2; n++)
+      queue_window(2, window_with_flags(2, 2'b01, n));
+    wait_drained(drain_limit(8));
+    load_set("clean");
+    queue_window(2, 0);
+    queue_window(2, 1);
+    wait_drained(drain_limit(2));
+    check_unresolved(4'b0100, "after later clean pulses and resolved pairs");
+
+    // CTRL bit 1 reads 0 and clears only when written 1
+    reg_write(3, REG_CTRL, 64'h1);
+    check_unresolved(4'b0100, "after a CTRL write of 1");
+    reg_write(3, REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFD);
+    check_unresolved(4'b0100, "after a CTRL write of FFFFFFFFFFFFFFFD");
+    reg_read(3, REG_CTRL, value);
+    if (value !== 64'h1)
+      fail($sformatf("partition 2: CTRL reads %h after a write of FFFFFFFFFFFFFFFD", value));
+    reg_write(3, REG_CTRL, 64'h2);
+    check_unresolved(4'b0000, "after a CTRL write of 2");
+    reg_read(3, REG_CTRL, value);
+    if (value !== 64'h0)
+      fail($sformatf("partition 2: CTRL reads %h after a write of 2", value));
+
+    // ENABLE = 0 still holds the engine, and the clear and ENABLE go in one write
+    load_set("workload");
+    queue_window(2, window_with_flags(2, 2'b11, 0));
+    wait_digitizers(1000);
+    clk_cycles(8 * PASS_CYCLES);
+    reg_read(3, REG_STATUS, value);
+    if (value[9:8] !== 2'b00 || outstanding() != 1)
+      fail($sformatf("partition 2: STATUS %h and %0d results outstanding with ENABLE = 0",
+                     value[15:0], outstanding()));
+    reg_write(3, REG_CTRL, 64'h3);
+    wait_drained(drain_limit(1));
+    check_unresolved(4'b0100, "after its window ran on a CTRL write of 3");
+    reg_read(3, REG_CTRL, value);
+    if (value !== 64'h1)
+      fail($sformatf("partition 2: CTRL reads %h after a write of 3", value));
+
+    // A read latches its data on the clk edge on which a write sent the same way takes effect,
+    // and sees results of the edges before it. The result just after the last one a read sees is
+    // therefore on the clear's own edge, where it must survive, and the one before is cleared.
+    find_read_edge(last_seen);
+    timed_exactly(1'b0, last_seen, flag);
+    if (flag !== 1'b0)
+      fail("partition 2: an unresolved result one edge before the clear survives it");
+    timed_exactly(1'b0, last_seen + 1, flag);
+    if (flag !== 1'b1)
+      fail("partition 2: a clear and an unresolved result on the same edge leave UNRESOLVED 0");
+    timed_exactly(1'b0, last_seen + 2, flag);
+    if (flag !== 1'b1)
+      fail("partition 2: an unresolved result one edge after the clear leaves UNRESOLVED 0");
+    check_unresolved(4'b0100, "after the timed clears");
+
+    // ring_rst_n keeps it, rst_n alone clears it in mid-traffic
+    for (int k = 0; k < 4; k++)
+      queue_window(k, window_with_flags(k, 2'b11, 1));
+    wait_drained(drain_limit(1));
+    check_unresolved(4'b1111, "after an unresolved result in every partition");
+    ring_settle();
+    ring_tolerant = 1'b1;
+    ring_reset_pulse();
+    ring_cycles(NODE_SPACING);
+    ring_tolerant = 1'b0;
+    check_unresolved(4'b1111, "after ring_rst_n");
+    for (int k = 0; k < 4; k++)
+      for (int n = 0; n < 6; n++)
+        queue_window(k, window_with_flags(k, 2'b11, n % 3));
+    clk_cycles(2 * 4 * PASS_CYCLES);
+    $display("rst_n with %0d of 24 unresolved results still to come", outstanding());
+    if (outstanding() == 0 || outstanding() == 24)
+      fail($sformatf("rst_n not in mid-traffic, %0d of 24 results still to come", outstanding()));
+    core_reset_on();
+    #(RESET_NS);
+    core_reset_off();
+    clk_cycles(20);
+    check_unresolved(4'b0000, "after rst_n in mid-traffic");
+
+    // set again after the reset
+    load_config(1'b0);
+    queue_window(0, window_with_flags(0, 2'b11, 0));
+    wait_drained(drain_limit(1));
+    check_unresolved(4'b0001, "after an unresolved result of partition 0 following rst_n");
+  endtask
+
   //--------------------------------------------------------------------------
   // watchdog and end of run
 
@@ -2407,6 +2726,7 @@ module psf_tb;
       "mbist_fault": test_mbist_fault();
       "mixed": test_mixed();
       "backup": test_backup();
+      "unresolved": test_unresolved();
       default: fail($sformatf("unknown run +test=%s", test_name));
     endcase
     end_run();
