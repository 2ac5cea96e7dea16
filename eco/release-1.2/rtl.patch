Clear STATUS.PENDING at the edge of a section's first beat

diff --git a/rtl/vox_ingress.sv b/rtl/vox_ingress.sv
index 26bad55..c31c7d0 100644
--- a/rtl/vox_ingress.sv
+++ b/rtl/vox_ingress.sv
@@ -63,7 +63,6 @@ module vox_ingress #(
   logic [8:0]         active_depth;
   logic [16*LANES-1:0] vox_data_s0;
   logic               flush_s0;
-  logic               first_s0;
 
   logic [1:0]         level;
   logic [8:0]         depth;
@@ -234,7 +233,6 @@ module vox_ingress #(
   always_ff @(posedge clk) begin
     vox_data_s0 <= vox_data;
     flush_s0 <= flush;
-    first_s0 <= !running;
     line_first_s0 <= beat == '0;
     line_last_s0 <= line_last;
     slice_last_s0 <= slice_last;
@@ -254,6 +252,9 @@ module vox_ingress #(
   // Zero the flush data
   assign data_s0 = flush_s0 ? '0 : vox_data_s0;
 
-  assign pending_take = valid_s0 && first_s0;
+  // Clear the pending flag at the edge of the section's first beat, the edge
+  // that copies the pending set into the active set, so that a COMMIT in the
+  // next cycle is taken as the next pending set
+  assign pending_take = take && !running;
 
 endmodule
