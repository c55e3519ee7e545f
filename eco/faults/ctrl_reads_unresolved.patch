deliberate test bug: CTRL bit 1 reads back STATUS.UNRESOLVED instead of 0

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -166,7 +166,7 @@
   always_comb begin
     reg_rdata = '0;
     if (cmd_addr == 16'h0000)
-      reg_rdata[0] = ctrl_enable;
+      reg_rdata[1:0] = {status_unresolved, ctrl_enable};
     else if (cmd_addr == 16'h0001)
       reg_rdata[9:0] = {status_unresolved, engine_busy, queue_count};
     else if (thresh_hit)
