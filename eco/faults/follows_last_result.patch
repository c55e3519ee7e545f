deliberate test bug: STATUS.UNRESOLVED follows flags[1] of the last result sent instead of holding until a clear

--- a/rtl/psf_part.sv
+++ b/rtl/psf_part.sv
@@ -422,7 +422,7 @@
   );
 
   // configuration ring and registers
-  assign result_unresolved = out_valid & out_ready & out_data[63];
+  assign result_unresolved = out_valid & out_ready;
   assign node_id = {1'b0, part_id} + 3'd1;
 
   psf_ring_node u_ring_node (
@@ -459,6 +459,7 @@
     .queue_count (queue_count),
     .engine_busy (engine_busy),
     .result_unresolved(result_unresolved),
+    .result_flag (out_data[63]),
     .mem_write   (mem_write),
     .mem_addr    (mem_addr),
     .mem_wdata   (mem_wdata),
--- a/rtl/psf_cfg.sv
+++ b/rtl/psf_cfg.sv
@@ -24,6 +24,7 @@
   input  logic [7:0]                       queue_count,
   input  logic                             engine_busy,
   input  logic                             result_unresolved,
+  input  logic                             result_flag,
 
   // held memory access
   output logic                             mem_write,
@@ -116,7 +117,7 @@
     if (!rst_n)
       status_unresolved <= 1'b0;
     else if (result_unresolved)
-      status_unresolved <= 1'b1;
+      status_unresolved <= result_flag;
     else if (reg_write && cmd_addr == 16'h0000 && cmd_wdata[1])
       status_unresolved <= 1'b0;
   end
