deliberate test bug: the partition's register file is also reset by ring_rst_n, so STATUS.UNRESOLVED does not survive a ring reset

--- a/rtl/psf_part.sv
+++ b/rtl/psf_part.sv
@@ -445,7 +445,7 @@
 
   psf_cfg u_cfg (
     .clk         (clk),
-    .rst_n       (core_rst_n),
+    .rst_n       (core_rst_n & ring_core_rst_n),
     .scan_en     (scan_en),
     .cmd_valid   (cmd_valid),
     .cmd_op      (cmd_op),
