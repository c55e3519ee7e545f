deliberate test bug: a clear written to CTRL bit 1 wins over an unresolved result in the same clk cycle, so that result is lost from STATUS.UNRESOLVED

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -115,10 +115,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       status_unresolved <= 1'b0;
-    else if (result_unresolved)
-      status_unresolved <= 1'b1;
     else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
       status_unresolved <= 1'b0;
+    else if (result_unresolved)
+      status_unresolved <= 1'b1;
   end
 
   // per-pad registers
