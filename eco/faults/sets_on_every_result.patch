deliberate test bug: STATUS.UNRESOLVED sets on every result at the out port, whatever its flags[1]

--- a/rtl/psf_part.sv
+++ b/rtl/psf_part.sv
@@ -422,7 +422,7 @@
   );
 
   // configuration ring and registers
-  assign result_unresolved = out_valid & out_ready & out_data[63];
+  assign result_unresolved = out_valid & out_ready;
   assign node_id = {1'b0, part_id} + 3'd1;
 
   psf_ring_node u_ring_node (
