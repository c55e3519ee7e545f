deliberate test bug: rst_n sets STATUS.UNRESOLVED to 1 instead of clearing it

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -114,7 +114,7 @@
   // A new unresolved result wins over a clear in the same cycle, so that none goes unreported.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
-      status_unresolved <= 1'b0;
+      status_unresolved <= 1'b1;
     else if (result_unresolved)
       status_unresolved <= 1'b1;
     else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
