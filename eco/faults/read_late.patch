deliberate test bug: a STATUS read gives UNRESOLVED through an extra register, one clk cycle late

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -65,6 +65,7 @@
   logic [63:0] finish_rdata;
   logic        hold_clk;
   logic        status_unresolved;
+  logic        status_late;
 
   // command decode
   assign start = cmd_valid & (state == IDLE);
@@ -121,6 +122,9 @@
       status_unresolved <= 1'b0;
   end
 
+  always_ff @(posedge clk)
+    status_late <= status_unresolved;
+
   // per-pad registers
   // Their clock gates are open during reset, so the reset values also load on a
   // clock edge. A two-state simulation whose rst_n starts low sees no reset edge.
@@ -168,7 +172,7 @@
     if (cmd_addr == 16'h0000)
       reg_rdata[0] = ctrl_enable;
     else if (cmd_addr == 16'h0001)
-      reg_rdata[9:0] = {status_unresolved, engine_busy, queue_count};
+      reg_rdata[9:0] = {status_late, engine_busy, queue_count};
     else if (thresh_hit)
       reg_rdata[THRESH_W-1:0] = thresh[index];
     else if (switch_hit)
