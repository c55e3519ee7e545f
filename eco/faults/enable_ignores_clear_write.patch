deliberate test bug: a CTRL write with bit 1 set leaves ENABLE unchanged instead of writing bit 0

--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -106,7 +106,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       ctrl_enable <= 1'b0;
-    else if (reg_write && cmd_addr == 16'h0000)
+    else if (reg_write && cmd_addr == 16'h0000 && !cmd_wdata[1])
       ctrl_enable <= cmd_wdata[0];
   end
 
