deliberate test bug: the top's ID register is left at the release 1.0 value 0x0000_0000_5053_4601

--- a/rtl/psf_top_regs.sv
+++ b/rtl/psf_top_regs.sv
@@ -12,7 +12,7 @@
   input  logic [9:0]  result_level
 );
 
-  localparam logic [63:0] ID = 64'h0000_0000_5053_4602;
+  localparam logic [63:0] ID = 64'h0000_0000_5053_4601;
 
   logic [63:0] read_value;
 
