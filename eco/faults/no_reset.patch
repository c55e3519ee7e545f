deliberate test bug: STATUS.UNRESOLVED has no reset, so rst_n leaves it as it was

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -112,10 +112,8 @@
 
   // unresolved result seen
   // A new unresolved result wins over a clear in the same cycle, so that none goes unreported.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
-      status_unresolved <= 1'b0;
-    else if (result_unresolved)
+  always_ff @(posedge clk) begin
+    if (result_unresolved)
       status_unresolved <= 1'b1;
     else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
       status_unresolved <= 1'b0;
