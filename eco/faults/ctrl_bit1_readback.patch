deliberate test bug: CTRL bit 1 is kept as a plain read-write bit and reads back what was written instead of 0

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -65,6 +65,7 @@
   logic [63:0] finish_rdata;
   logic        hold_clk;
   logic        status_unresolved;
+  logic        ctrl_clear;
 
   // command decode
   assign start = cmd_valid & (state == IDLE);
@@ -110,6 +111,13 @@
       ctrl_enable <= cmd_wdata[0];
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      ctrl_clear <= 1'b0;
+    else if (reg_write && cmd_addr == 16'h0000)
+      ctrl_clear <= cmd_wdata[1];
+  end
+
   // unresolved result seen
   // A new unresolved result wins over a clear in the same cycle, so that none goes unreported.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -166,7 +174,7 @@
   always_comb begin
     reg_rdata = '0;
     if (cmd_addr == 16'h0000)
-      reg_rdata[0] = ctrl_enable;
+      reg_rdata[1:0] = {ctrl_clear, ctrl_enable};
     else if (cmd_addr == 16'h0001)
       reg_rdata[9:0] = {status_unresolved, engine_busy, queue_count};
     else if (thresh_hit)
