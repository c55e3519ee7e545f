deliberate test bug: a CTRL write with bit 1 set no longer clears STATUS.UNRESOLVED

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -117,8 +117,6 @@
       status_unresolved <= 1'b0;
     else if (result_unresolved)
       status_unresolved <= 1'b1;
-    else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
-      status_unresolved <= 1'b0;
   end
 
   // per-pad registers
