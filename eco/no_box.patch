--- a/rtl/setup_front.sv
+++ b/rtl/setup_front.sv
@@ -345,7 +345,7 @@
   // a timed path of one clk_core period and needs no synchronizer.
   always_ff @(posedge clk) begin
     if (stage_valid_q[6]) begin
-      cull <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw) | (cull_small & box_empty_q);
+      cull <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw);
     end
   end
 
