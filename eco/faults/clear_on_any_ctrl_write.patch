deliberate test bug: every CTRL write clears STATUS.UNRESOLVED, whatever bit 1 holds

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -117,7 +117,7 @@
       status_unresolved <= 1'b0;
     else if (result_unresolved)
       status_unresolved <= 1'b1;
-    else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
+    else if (reg_write && cmd_addr == 16'h0000)
       status_unresolved <= 1'b0;
   end
 
