diff --git a/rtl/attribute_setup.sv b/rtl/attribute_setup.sv
--- a/rtl/attribute_setup.sv
+++ b/rtl/attribute_setup.sv
@@ -143,9 +143,10 @@ module attribute_setup #(
   logic [7:0]           next_s0;
   logic [7:0]           next_s1;
 
-  // Facing fields of CONTROL, on clk_axi
+  // Cull fields of CONTROL, on clk_axi
   logic                 cull_cw;
   logic                 cull_ccw;
+  logic                 cull_small;
 
   // Setup front results
   logic                 setup_valid;
@@ -287,6 +288,7 @@ module attribute_setup #(
     .pos_rd_data1 (pos_rd_data1),
     .cull_cw     (cull_cw),
     .cull_ccw    (cull_ccw),
+    .cull_small  (cull_small),
     .out_valid   (setup_valid),
     .det_fp32    (det_fp32),
     .cull        (cull),
@@ -521,7 +523,8 @@ module attribute_setup #(
     .ev_plane_read     (ev_plane_read),
     .idle              (idle),
     .cull_cw           (cull_cw),
-    .cull_ccw          (cull_ccw)
+    .cull_ccw          (cull_ccw),
+    .cull_small        (cull_small)
   );
 
   // ==========================================================================
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -40,7 +40,8 @@ module axi_regs #(
   input  logic        idle,
 
   output logic        cull_cw,
-  output logic        cull_ccw
+  output logic        cull_ccw,
+  output logic        cull_small
 );
 
   localparam int COUNTERS = 8;
@@ -53,7 +54,7 @@ module axi_regs #(
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};
+  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h03, 8'(LANES)};
 
   logic count_enable;
   logic clear;
@@ -86,10 +87,10 @@ module axi_regs #(
   logic        aw_held;
   logic        w_held;
   logic [9:0]  aw_word_reg;
-  logic [3:0]  w_data_reg;
+  logic [4:0]  w_data_reg;
   logic        w_strb_reg;
   logic [9:0]  write_word;
-  logic [3:0]  write_data;
+  logic [4:0]  write_data;
   logic        write_strb;
   logic        write_now;
   logic        write_control;
@@ -101,8 +102,8 @@ module axi_regs #(
   assign w_fire  = axi_wvalid && axi_wready;
 
   assign write_word = aw_held ? aw_word_reg : axi_awaddr[11:2];
-  // Only CONTROL is writable, so only its four bits and byte strobe are kept
-  assign write_data = w_held ? w_data_reg : axi_wdata[3:0];
+  // Only CONTROL is writable, so only its five bits and byte strobe are kept
+  assign write_data = w_held ? w_data_reg : axi_wdata[4:0];
   assign write_strb = w_held ? w_strb_reg : axi_wstrb[0];
 
   // The write takes effect when the later of address and data arrives
@@ -118,7 +119,7 @@ module axi_regs #(
       aw_word_reg <= axi_awaddr[11:2];
     end
     if (w_fire) begin
-      w_data_reg <= axi_wdata[3:0];
+      w_data_reg <= axi_wdata[4:0];
       w_strb_reg <= axi_wstrb[0];
     end
     if (write_now) begin
@@ -153,12 +154,14 @@ module axi_regs #(
       clear        <= 1'b0;
       cull_cw      <= 1'b0;
       cull_ccw     <= 1'b0;
+      cull_small   <= 1'b0;
     end else begin
       clear <= write_control && write_strb && write_data[1];
       if (write_control && write_strb) begin
         count_enable <= write_data[0];
         cull_cw      <= write_data[2];
         cull_ccw     <= write_data[3];
+        cull_small   <= write_data[4];
       end
     end
   end
@@ -183,7 +186,7 @@ module axi_regs #(
     if (read_word == WORD_IDENT) begin
       read_value = IDENT_VALUE;
     end else if (read_word == WORD_CONTROL) begin
-      read_value = {28'd0, cull_ccw, cull_cw, 1'b0, count_enable};
+      read_value = {27'd0, cull_small, cull_ccw, cull_cw, 1'b0, count_enable};
     end else if (read_word == WORD_STATUS) begin
       read_value = {30'd0, idle, core_reset};
     end else if (read_word >= WORD_COUNTER && read_word < WORD_COUNTER + 10'(COUNTERS)) begin
diff --git a/rtl/setup_front.sv b/rtl/setup_front.sv
--- a/rtl/setup_front.sv
+++ b/rtl/setup_front.sv
@@ -17,6 +17,7 @@ module setup_front (
   input  logic [63:0] pos_rd_data1,
   input  logic        cull_cw,
   input  logic        cull_ccw,
+  input  logic        cull_small,
   output logic        pos_rd_en,
   output logic [7:0]  pos_rd_addr0,
   output logic [7:0]  pos_rd_addr1,
@@ -80,6 +81,21 @@ module setup_front (
     return 25'(signed'(word[39:16]));
   endfunction
 
+  // Sample points lie at 256 i + 128 in 16.8. sample_gap is the number of
+  // the gap (256 k + 128, 256 k + 384] that holds a position, taken over 25
+  // bits so that the most negative position does not wrap onto the most
+  // positive gap. A box holds no sample point exactly when its three
+  // corners share one gap and none of them lies on a sample.
+  function automatic logic signed [16:0] sample_gap(input logic signed [23:0] position);
+    logic signed [24:0] offset;
+    offset = 25'(position) - 25'sd129;
+    return offset[24:8];
+  endfunction
+
+  function automatic logic on_sample(input logic signed [23:0] position);
+    return position[7:0] == 8'h80;
+  endfunction
+
   // ==========================================================================
   // Stage valids
   // ==========================================================================
@@ -221,6 +237,37 @@ module setup_front (
     end
   end
 
+  // ==========================================================================
+  // A+3 and A+4: sample test of the bounding box
+  // ==========================================================================
+
+  // The third vertex is rebuilt from x0, y0 and the registered differences,
+  // so that nothing more loads the macro outputs of A+2. These registers and
+  // box_empty_q load at every edge: their sources hold from A+3 until the
+  // edge that closes A+7, the next triangle's first position load.
+  logic signed [23:0] box_x2_q;
+  logic signed [23:0] box_y2_q;
+  logic               box_empty_q;
+
+  always_ff @(posedge clk) begin
+    box_x2_q <= 24'(x0_q - diff_x02_q);
+    box_y2_q <= 24'(y0_q + diff_y20_q);
+  end
+
+  logic box_x_empty;
+  logic box_y_empty;
+
+  assign box_x_empty = (sample_gap(24'(x0_q)) == sample_gap(24'(x1_q)))
+                     & (sample_gap(24'(x1_q)) == sample_gap(box_x2_q))
+                     & !on_sample(24'(x0_q)) & !on_sample(24'(x1_q)) & !on_sample(box_x2_q);
+  assign box_y_empty = (sample_gap(24'(y0_q)) == sample_gap(24'(y1_q)))
+                     & (sample_gap(24'(y1_q)) == sample_gap(box_y2_q))
+                     & !on_sample(24'(y0_q)) & !on_sample(24'(y1_q)) & !on_sample(box_y2_q);
+
+  always_ff @(posedge clk) begin
+    box_empty_q <= box_x_empty | box_y_empty;
+  end
+
   // ==========================================================================
   // A+4: determinant sum and zero test
   // ==========================================================================
@@ -319,12 +366,12 @@ module setup_front (
   // A+6: cull
   // ==========================================================================
 
-  // The facing fields are clk_axi registers, read here at the clk_core edge
+  // The cull fields are clk_axi registers, read here at the clk_core edge
   // that closes A+6. clk_axi is clk_core through the divider gate, so this is
   // a timed path of one clk_core period and needs no synchronizer.
   always_ff @(posedge clk) begin
     if (stage_valid_q[6]) begin
-      cull <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw);
+      cull <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw) | (cull_small & box_empty_q);
     end
   end
 
