diff --git a/model/attribute_setup_arith.sv b/model/attribute_setup_arith.sv
index 96b265c..c2f22cb 100644
--- a/model/attribute_setup_arith.sv
+++ b/model/attribute_setup_arith.sv
@@ -296,6 +296,47 @@ package attribute_setup_arith;
     return (determinant < 0) ? -1 : (determinant > 0) ? 1 : 0;
   endfunction
 
+  // Sample points lie at pixel centres, 128 in 16.8. The lowest sample at or
+  // above low is found by rounding low - 128 up to a whole pixel.
+  function automatic bit span_holds_sample(longint low, longint high);
+    longint offset;
+    longint sample;
+    offset = low - 128;
+    if (offset >= 0)
+      sample = (offset + 255) / 256 * 256 + 128;
+    else
+      sample = -((-offset) / 256 * 256) + 128;
+    return sample <= high;
+  endfunction
+
+  // 1 when the bounding box of the triangle holds no sample point
+  function automatic bit setup_box_empty(position_t p0, position_t p1, position_t p2);
+    longint x [3];
+    longint y [3];
+    longint x_min, x_max, y_min, y_max;
+    x[0] = position_value(p0.x);
+    x[1] = position_value(p1.x);
+    x[2] = position_value(p2.x);
+    y[0] = position_value(p0.y);
+    y[1] = position_value(p1.y);
+    y[2] = position_value(p2.y);
+    x_min = x[0];
+    x_max = x[0];
+    y_min = y[0];
+    y_max = y[0];
+    for (int v = 1; v < 3; v++) begin
+      if (x[v] < x_min)
+        x_min = x[v];
+      if (x[v] > x_max)
+        x_max = x[v];
+      if (y[v] < y_min)
+        y_min = y[v];
+      if (y[v] > y_max)
+        y_max = y[v];
+    end
+    return !span_holds_sample(x_min, x_max) || !span_holds_sample(y_min, y_max);
+  endfunction
+
   // level 2 products of a triangle, before the 1/w sums
   function automatic gradients_t setup_gradients(position_t p0, position_t p1, position_t p2);
     longint     x0, y0, x1, y1, x2, y2;
@@ -360,8 +401,9 @@ package attribute_setup_arith;
     return record;
   endfunction
 
-  // A triangle culled by facing is written as a zero-area one: the six
-  // gradients +0.0 and the cull flag set, position and slots kept.
+  // A triangle culled by facing or by its box is written as a zero-area
+  // one: the six gradients +0.0 and the cull flag set, position and slots
+  // kept.
   function automatic bit [319:0] facing_culled(bit [319:0] record);
     record[271:80] = '0;
     record[296]    = 1'b1;
diff --git a/model/attribute_setup_model.sv b/model/attribute_setup_model.sv
index 9695e99..611d6e3 100644
--- a/model/attribute_setup_model.sv
+++ b/model/attribute_setup_model.sv
@@ -9,13 +9,19 @@ package attribute_setup_model;
   import attribute_setup_arith::*;
 
   // ---------------------------------------------------------------------------
-  // Schedule constants (LANES 4)
+  // Schedule constants
   // ---------------------------------------------------------------------------
 
+  // The testbench runs with LANES 4. A copy of the RTL whose LANES defaults
+  // to 5 is run with BENCH_LANES defined as 5.
+`ifdef BENCH_LANES
+  localparam int LANES          = `BENCH_LANES;
+`else
   localparam int LANES          = 4;
-  localparam int FRAME          = 7;
-  localparam int SETUP_LATENCY  = 15;
-  localparam int WRITE_OFFSET   = 8;
+`endif
+  localparam int FRAME          = (LANES == 4) ? 7 : 6;
+  localparam int SETUP_LATENCY  = (LANES == 4) ? 15 : 17;
+  localparam int WRITE_OFFSET   = (LANES == 4) ? 8 : 6;
   localparam int QUAD_LATENCY   = 5;
   localparam int PLANE_LATENCY  = 3;
   localparam int FACING_CYCLE   = 6;
@@ -37,7 +43,7 @@ package attribute_setup_model;
   localparam bit [11:0] REG_WRITE_STALLS    = 12'h028;
   localparam bit [11:0] REG_PLANE_READS     = 12'h02C;
 
-  localparam bit [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};
+  localparam bit [31:0] IDENT_VALUE = {16'h4153, 8'h03, 8'(LANES)};
   localparam bit [1:0]  OKAY        = 2'b00;
   localparam bit [1:0]  SLVERR      = 2'b10;
 
@@ -128,6 +134,9 @@ package attribute_setup_model;
     int        facing;
     bit [1:0]  facing_fields;
     bit        facing_culled;
+    bit        box_empty;
+    bit        small_field;
+    bit        small_culled;
   } events_t;
 
   // ---------------------------------------------------------------------------
@@ -163,6 +172,7 @@ package attribute_setup_model;
     bit         cull;
     bit         known;
     int         facing;
+    bit         box_empty;
   } triangle_t;
 
   typedef struct {
@@ -250,6 +260,7 @@ package attribute_setup_model;
     bit        count_enable;
     bit        cull_cw;
     bit        cull_ccw;
+    bit        cull_small;
     int        clear_first;
     int        clear_last;
     bit        aw_held;
@@ -270,6 +281,7 @@ package attribute_setup_model;
       count_enable     = 1'b1;
       cull_cw          = 1'b0;
       cull_ccw         = 1'b0;
+      cull_small       = 1'b0;
       clear_first      = NEVER;
       clear_last       = NEVER;
       axi_reset_active = 1'b1;
@@ -478,7 +490,7 @@ package attribute_setup_model;
       word   = int'(address[11:2]);
       case (word)
         0: result.data = IDENT_VALUE;
-        1: result.data = {28'd0, cull_ccw, cull_cw, 1'b0, count_enable};
+        1: result.data = {27'd0, cull_small, cull_ccw, cull_cw, 1'b0, count_enable};
         2: begin
           result.data[0] = in_reset(c);
           if (in_reset(c - 1) != in_reset(c) || in_reset(c + 1) != in_reset(c))
@@ -505,6 +517,7 @@ package attribute_setup_model;
         count_enable = data[0];
         cull_cw      = data[2];
         cull_ccw     = data[3];
+        cull_small   = data[4];
         if (data[1]) begin
           clear_first = c + 1;
           clear_last  = c + 2;
@@ -514,24 +527,30 @@ package attribute_setup_model;
     endfunction
 
     // -------------------------------------------------------------------------
-    // Culling by facing
+    // Culling by facing and by the bounding box
     // -------------------------------------------------------------------------
 
     // The fields are sampled at the edge that closes A + FACING_CYCLE, before
     // a CONTROL write or an AXI reset at that same edge takes effect.
     function void sample_facing(int c);
       foreach (triangles[n]) begin
+        bit by_facing;
+        bit by_box;
         bit culled;
         if (triangles[n].accepted + FACING_CYCLE != c)
           continue;
-        culled = !triangles[n].cull &&
-                 ((triangles[n].facing < 0 && cull_cw) || (triangles[n].facing > 0 && cull_ccw));
+        by_facing = (triangles[n].facing < 0 && cull_cw) || (triangles[n].facing > 0 && cull_ccw);
+        by_box    = cull_small && triangles[n].box_empty;
+        culled    = !triangles[n].cull && (by_facing || by_box);
         events.facing_sampled  = 1'b1;
         events.facing_accepted = triangles[n].accepted;
         events.facing_index    = triangles[n].index;
         events.facing          = triangles[n].facing;
         events.facing_fields   = {cull_ccw, cull_cw};
         events.facing_culled   = culled;
+        events.box_empty       = triangles[n].box_empty;
+        events.small_field     = cull_small;
+        events.small_culled    = culled && !by_facing;
         if (!culled)
           continue;
         triangles[n].cull = 1'b1;
@@ -747,11 +766,12 @@ package attribute_setup_model;
           slot[v] = in.tri_data[8 + 8 * v +: 8];
         known  = position_known[slot[0]] && position_known[slot[1]] && position_known[slot[2]];
         record = setup_record(positions[slot[0]], positions[slot[1]], positions[slot[2]], slot[0], slot[1], slot[2]);
-        triangle.accepted = c;
-        triangle.index    = in.tri_data[7:0];
-        triangle.cull     = record[296];
-        triangle.known    = known;
-        triangle.facing   = setup_facing(positions[slot[0]], positions[slot[1]], positions[slot[2]]);
+        triangle.accepted  = c;
+        triangle.index     = in.tri_data[7:0];
+        triangle.cull      = record[296];
+        triangle.known     = known;
+        triangle.facing    = setup_facing(positions[slot[0]], positions[slot[1]], positions[slot[2]]);
+        triangle.box_empty = setup_box_empty(positions[slot[0]], positions[slot[1]], positions[slot[2]]);
         triangles.push_back(triangle);
         push_record(triangle.index, c + SETUP_LATENCY, known, record);
         events.tri_accepted = 1'b1;
@@ -886,6 +906,7 @@ package attribute_setup_model;
           count_enable = 1'b1;
           cull_cw      = 1'b0;
           cull_ccw     = 1'b0;
+          cull_small   = 1'b0;
         end else if (aw_held && w_held) begin
           expected.bresp    = write_register(aw_address, w_data, w_strobe, c);
           expected.bvalid   = 1'b1;
