deliberate test bug: a REG_READ of STATUS clears STATUS.UNRESOLVED, so the bit does not hold until a CTRL clear

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -119,6 +119,8 @@
       status_unresolved <= 1'b1;
     else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
       status_unresolved <= 1'b0;
+    else if (reg_read && cmd_addr == 16'h0001)
+      status_unresolved <= 1'b0;
   end
 
   // per-pad registers
