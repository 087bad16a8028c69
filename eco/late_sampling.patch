Fault case: the cull register takes the facing fields one clk_core cycle late (edge closing A+7)
--- a/rtl/setup_front.sv
+++ b/rtl/setup_front.sv
@@ -224,7 +224,7 @@
   always_ff @(posedge clk) begin
     if (stage_valid_q[6]) begin
       det_fp32 <= {det_sign_q, det_rounded};
-      cull     <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw);
+      cull     <= det_zero_q;
       d_y2_y0  <= diff_float_q[0];
       d_x0_x2  <= diff_float_q[1];
       d_y0_y1  <= diff_float_q[2];
@@ -236,6 +236,8 @@
       rw2      <= read2_q;
       x0       <= read0_q[79:56];
       y0       <= read0_q[55:32];
+    end else if (out_valid) begin
+      cull     <= cull | (det_fp32[31] ? cull_cw : cull_ccw);
     end
   end
 
