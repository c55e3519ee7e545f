deliberate test bug: the set strobe takes flags[0] (result bit 62) instead of flags[1], so resolved pairs set STATUS.UNRESOLVED

--- a/rtl/psf_part.sv
+++ b/rtl/psf_part.sv
@@ -422,7 +422,7 @@
   );
 
   // configuration ring and registers
-  assign result_unresolved = out_valid & out_ready & out_data[63];
+  assign result_unresolved = out_valid & out_ready & out_data[62];
   assign node_id = {1'b0, part_id} + 3'd1;
 
   psf_ring_node u_ring_node (
