--- a/rtl/lane/gsc_lane.sv
+++ b/rtl/lane/gsc_lane.sv
@@ -397,11 +397,17 @@
   );
 
   // saturation flag
+  // A beat with snap_new_dir but without snap_start is a framing fault of
+  // the ingress. It is reported on stat_sat one cycle after it is seen.
+  logic framing_error;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      framing_error <= 1'b0;
       stat_sat <= 1'b0;
     end else begin
-      stat_sat <= mac_saturated | vec_saturated;
+      framing_error <= snap_valid_q & snap_new_dir_q & ~snap_start_q;
+      stat_sat <= mac_saturated | vec_saturated | framing_error;
     end
   end
 
