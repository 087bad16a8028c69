ECO 1, release 1.3: culling by facing, RTL (CONTROL fields, IDENT revision, cull register)
--- a/rtl/attribute_setup.sv
+++ b/rtl/attribute_setup.sv
@@ -137,6 +137,10 @@
   logic [7:0]           pos_rd_addr;
   logic [79:0]          pos_rd_data;
 
+  // Facing fields of CONTROL, on clk_axi
+  logic                 cull_cw;
+  logic                 cull_ccw;
+
   // Setup front results
   logic                 setup_valid;
   logic [31:0]          det_fp32;
@@ -262,6 +266,8 @@
     .s2          (tri_s2),
     .pos_rd_addr (pos_rd_addr),
     .pos_rd_data (pos_rd_data),
+    .cull_cw     (cull_cw),
+    .cull_ccw    (cull_ccw),
     .out_valid   (setup_valid),
     .det_fp32    (det_fp32),
     .cull        (cull),
@@ -491,7 +497,9 @@
     .ev_conflict_stall (ev_conflict_stall),
     .ev_write_stall    (ev_write_stall),
     .ev_plane_read     (ev_plane_read),
-    .idle              (idle)
+    .idle              (idle),
+    .cull_cw           (cull_cw),
+    .cull_ccw          (cull_ccw)
   );
 
   // ==========================================================================
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -37,7 +37,10 @@
   input  logic        ev_conflict_stall,
   input  logic        ev_write_stall,
   input  logic        ev_plane_read,
-  input  logic        idle
+  input  logic        idle,
+
+  output logic        cull_cw,
+  output logic        cull_ccw
 );
 
   localparam int COUNTERS = 8;
@@ -50,7 +53,7 @@
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h01, 8'(LANES)};
+  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};
 
   logic count_enable;
   logic clear;
@@ -83,10 +86,10 @@
   logic        aw_held;
   logic        w_held;
   logic [9:0]  aw_word_reg;
-  logic [1:0]  w_data_reg;
+  logic [3:0]  w_data_reg;
   logic        w_strb_reg;
   logic [9:0]  write_word;
-  logic [1:0]  write_data;
+  logic [3:0]  write_data;
   logic        write_strb;
   logic        write_now;
   logic        write_control;
@@ -98,8 +101,8 @@
   assign w_fire  = axi_wvalid && axi_wready;
 
   assign write_word = aw_held ? aw_word_reg : axi_awaddr[11:2];
-  // Only CONTROL is writable, so only its two bits and byte strobe are kept
-  assign write_data = w_held ? w_data_reg : axi_wdata[1:0];
+  // Only CONTROL is writable, so only its four bits and byte strobe are kept
+  assign write_data = w_held ? w_data_reg : axi_wdata[3:0];
   assign write_strb = w_held ? w_strb_reg : axi_wstrb[0];
 
   // The write takes effect when the later of address and data arrives
@@ -115,7 +118,7 @@
       aw_word_reg <= axi_awaddr[11:2];
     end
     if (w_fire) begin
-      w_data_reg <= axi_wdata[1:0];
+      w_data_reg <= axi_wdata[3:0];
       w_strb_reg <= axi_wstrb[0];
     end
     if (write_now) begin
@@ -148,10 +151,14 @@
     if (!axi_aresetn) begin
       count_enable <= 1'b1;
       clear        <= 1'b0;
+      cull_cw      <= 1'b0;
+      cull_ccw     <= 1'b0;
     end else begin
       clear <= write_control && write_strb && write_data[1];
       if (write_control && write_strb) begin
         count_enable <= write_data[0];
+        cull_cw      <= write_data[2];
+        cull_ccw     <= write_data[3];
       end
     end
   end
@@ -176,7 +183,7 @@
     if (read_word == WORD_IDENT) begin
       read_value = IDENT_VALUE;
     end else if (read_word == WORD_CONTROL) begin
-      read_value = {31'd0, count_enable};
+      read_value = {28'd0, cull_ccw, cull_cw, 1'b0, count_enable};
     end else if (read_word == WORD_STATUS) begin
       read_value = {30'd0, idle, core_reset};
     end else if (read_word >= WORD_COUNTER && read_word < WORD_COUNTER + 10'(COUNTERS)) begin
--- a/rtl/setup_front.sv
+++ b/rtl/setup_front.sv
@@ -11,6 +11,8 @@
   input  logic [7:0]  s1,
   input  logic [7:0]  s2,
   input  logic [79:0] pos_rd_data,
+  input  logic        cull_cw,
+  input  logic        cull_ccw,
   output logic [7:0]  pos_rd_addr,
   output logic        out_valid,
   output logic [31:0] det_fp32,
@@ -216,10 +218,13 @@
   assign det_round_up    = det_round_bit && (det_sticky_bit || det_fraction[0]);
   assign det_rounded     = {8'd111 + {2'd0, det_leading}, det_fraction} + 31'(det_round_up);
 
+  // The facing fields are clk_axi registers, read here at the clk_core edge
+  // that closes A+6. clk_axi is clk_core through the divider gate, so this is
+  // a timed path of one clk_core period and needs no synchronizer.
   always_ff @(posedge clk) begin
     if (stage_valid_q[6]) begin
       det_fp32 <= {det_sign_q, det_rounded};
-      cull     <= det_zero_q;
+      cull     <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw);
       d_y2_y0  <= diff_float_q[0];
       d_x0_x2  <= diff_float_q[1];
       d_y0_y1  <= diff_float_q[2];
