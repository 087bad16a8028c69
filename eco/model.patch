ECO 1, release 1.3: culling by facing, reference model
--- a/model/attribute_setup_arith.sv
+++ b/model/attribute_setup_arith.sv
@@ -277,6 +277,25 @@
     bit [31:0] h0y;
   } gradients_t;
 
+  // exact determinant, 16 fraction bits
+  function automatic longint setup_determinant(position_t p0, position_t p1, position_t p2);
+    longint x0, y0, x1, y1, x2, y2;
+    x0 = position_value(p0.x);
+    y0 = position_value(p0.y);
+    x1 = position_value(p1.x);
+    y1 = position_value(p1.y);
+    x2 = position_value(p2.x);
+    y2 = position_value(p2.y);
+    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0);
+  endfunction
+
+  // -1 clockwise (det < 0), +1 counter-clockwise (det > 0), 0 zero area
+  function automatic int setup_facing(position_t p0, position_t p1, position_t p2);
+    longint determinant;
+    determinant = setup_determinant(p0, p1, p2);
+    return (determinant < 0) ? -1 : (determinant > 0) ? 1 : 0;
+  endfunction
+
   // level 2 products of a triangle, before the 1/w sums
   function automatic gradients_t setup_gradients(position_t p0, position_t p1, position_t p2);
     longint     x0, y0, x1, y1, x2, y2;
@@ -291,7 +310,7 @@
     x2 = position_value(p2.x);
     y2 = position_value(p2.y);
 
-    determinant = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0);
+    determinant = setup_determinant(p0, p1, p2);
     result      = '{default: '0};
     result.cull = determinant == 0;
     if (result.cull)
@@ -341,4 +360,12 @@
     return record;
   endfunction
 
+  // A triangle culled by facing is written as a zero-area one: the six
+  // gradients +0.0 and the cull flag set, position and slots kept.
+  function automatic bit [319:0] facing_culled(bit [319:0] record);
+    record[271:80] = '0;
+    record[296]    = 1'b1;
+    return record;
+  endfunction
+
 endpackage
--- a/model/attribute_setup_model.sv
+++ b/model/attribute_setup_model.sv
@@ -18,6 +18,7 @@
   localparam int WRITE_OFFSET   = 8;
   localparam int QUAD_LATENCY   = 5;
   localparam int PLANE_LATENCY  = 3;
+  localparam int FACING_CYCLE   = 6;
   localparam int NEVER          = -1000000;
 
   // ---------------------------------------------------------------------------
@@ -36,7 +37,7 @@
   localparam bit [11:0] REG_WRITE_STALLS    = 12'h028;
   localparam bit [11:0] REG_PLANE_READS     = 12'h02C;
 
-  localparam bit [31:0] IDENT_VALUE = {16'h4153, 8'h01, 8'(LANES)};
+  localparam bit [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};
   localparam bit [1:0]  OKAY        = 2'b00;
   localparam bit [1:0]  SLVERR      = 2'b10;
 
@@ -121,6 +122,12 @@
     bit        read_done;
     bit        b_done;
     bit        r_done;
+    bit        facing_sampled;
+    int        facing_accepted;
+    bit [7:0]  facing_index;
+    int        facing;
+    bit [1:0]  facing_fields;
+    bit        facing_culled;
   } events_t;
 
   // ---------------------------------------------------------------------------
@@ -155,6 +162,7 @@
     bit [7:0]   index;
     bit         cull;
     bit         known;
+    int         facing;
   } triangle_t;
 
   typedef struct {
@@ -240,6 +248,8 @@
     bit [31:0] counters [COUNTERS];
     bit        counter_known [COUNTERS];
     bit        count_enable;
+    bit        cull_cw;
+    bit        cull_ccw;
     int        clear_first;
     int        clear_last;
     bit        aw_held;
@@ -258,6 +268,8 @@
       last_beat0_frame = NEVER;
       last_premultiply = NEVER;
       count_enable     = 1'b1;
+      cull_cw          = 1'b0;
+      cull_ccw         = 1'b0;
       clear_first      = NEVER;
       clear_last       = NEVER;
       axi_reset_active = 1'b1;
@@ -466,7 +478,7 @@
       word   = int'(address[11:2]);
       case (word)
         0: result.data = IDENT_VALUE;
-        1: result.data = {31'd0, count_enable};
+        1: result.data = {28'd0, cull_ccw, cull_cw, 1'b0, count_enable};
         2: begin
           result.data[0] = in_reset(c);
           if (in_reset(c - 1) != in_reset(c) || in_reset(c + 1) != in_reset(c))
@@ -491,6 +503,8 @@
         return SLVERR;
       if (strobe[0]) begin
         count_enable = data[0];
+        cull_cw      = data[2];
+        cull_ccw     = data[3];
         if (data[1]) begin
           clear_first = c + 1;
           clear_last  = c + 2;
@@ -500,6 +514,34 @@
     endfunction
 
     // -------------------------------------------------------------------------
+    // Culling by facing
+    // -------------------------------------------------------------------------
+
+    // The fields are sampled at the edge that closes A + FACING_CYCLE, before
+    // a CONTROL write or an AXI reset at that same edge takes effect.
+    function void sample_facing(int c);
+      foreach (triangles[n]) begin
+        bit culled;
+        if (triangles[n].accepted + FACING_CYCLE != c)
+          continue;
+        culled = !triangles[n].cull &&
+                 ((triangles[n].facing < 0 && cull_cw) || (triangles[n].facing > 0 && cull_ccw));
+        events.facing_sampled  = 1'b1;
+        events.facing_accepted = triangles[n].accepted;
+        events.facing_index    = triangles[n].index;
+        events.facing          = triangles[n].facing;
+        events.facing_fields   = {cull_ccw, cull_cw};
+        events.facing_culled   = culled;
+        if (!culled)
+          continue;
+        triangles[n].cull = 1'b1;
+        foreach (records[triangles[n].index][v])
+          if (records[triangles[n].index][v].write == triangles[n].accepted + SETUP_LATENCY)
+            records[triangles[n].index][v].record = facing_culled(records[triangles[n].index][v].record);
+      end
+    endfunction
+
+    // -------------------------------------------------------------------------
     // Quad fetch
     // -------------------------------------------------------------------------
 
@@ -709,6 +751,7 @@
         triangle.index    = in.tri_data[7:0];
         triangle.cull     = record[296];
         triangle.known    = known;
+        triangle.facing   = setup_facing(positions[slot[0]], positions[slot[1]], positions[slot[2]]);
         triangles.push_back(triangle);
         push_record(triangle.index, c + SETUP_LATENCY, known, record);
         events.tri_accepted = 1'b1;
@@ -834,10 +877,15 @@
         end
       end
 
+      // ---------------------------------------------------------------- facing
+      sample_facing(c);
+
       // ----------------------------------------------------- AXI write effects
       if (in.axi_edge) begin
         if (next_control_reset) begin
           count_enable = 1'b1;
+          cull_cw      = 1'b0;
+          cull_ccw     = 1'b0;
         end else if (aw_held && w_held) begin
           expected.bresp    = write_register(aw_address, w_data, w_strobe, c);
           expected.bvalid   = 1'b1;
