deliberate test bug: the clear is registered and acts one clk cycle after the CTRL write, ahead of a new unresolved result

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -65,6 +65,7 @@
   logic [63:0] finish_rdata;
   logic        hold_clk;
   logic        status_unresolved;
+  logic        clear_late;
 
   // command decode
   assign start = cmd_valid & (state == IDLE);
@@ -115,12 +116,15 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       status_unresolved <= 1'b0;
+    else if (clear_late)
+      status_unresolved <= 1'b0;
     else if (result_unresolved)
       status_unresolved <= 1'b1;
-    else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
-      status_unresolved <= 1'b0;
   end
 
+  always_ff @(posedge clk)
+    clear_late <= reg_write && cmd_addr == 16'h0000 && cmd_wdata[1];
+
   // per-pad registers
   // Their clock gates are open during reset, so the reset values also load on a
   // clock edge. A two-state simulation whose rst_n starts low sees no reset edge.
