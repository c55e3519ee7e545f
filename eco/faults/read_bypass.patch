deliberate test bug: a STATUS read also sees an unresolved result sent on the edge that latches the read data

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -168,7 +168,7 @@
     if (cmd_addr == 16'h0000)
       reg_rdata[0] = ctrl_enable;
     else if (cmd_addr == 16'h0001)
-      reg_rdata[9:0] = {status_unresolved, engine_busy, queue_count};
+      reg_rdata[9:0] = {status_unresolved | result_unresolved, engine_busy, queue_count};
     else if (thresh_hit)
       reg_rdata[THRESH_W-1:0] = thresh[index];
     else if (switch_hit)
