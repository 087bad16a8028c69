diff --git a/tb/attribute_setup_tb.sv b/tb/attribute_setup_tb.sv
index 5919d87..b205f10 100644
--- a/tb/attribute_setup_tb.sv
+++ b/tb/attribute_setup_tb.sv
@@ -295,7 +295,23 @@ module attribute_setup_tb;
   int  aim_seen [3][2];
   int  culls_at_axi_reset;
   int  axi_resets_with_fields;
-  bit [1:0] previous_fields;
+  bit [2:0] previous_fields;
+
+  // culling by the bounding box: sampled triangles by CULL_SMALL, facing and
+  // box, the box cases and the writes and AXI resets aimed at a small one
+  int  small_seen [2][3][2];
+  int  small_culls;
+  int  small_only_culls;
+  int  box_checked;
+  int  box_wrong;
+  int  small_aim_seen [3][2];
+  int  small_reset_seen [4];
+
+  // core resets that move the frame start to the other parity (LANES 5)
+  bit  aim_short;
+  int  parity_flips;
+  int  flip_release;
+  int  flip_return;
 
   // ===========================================================================
   // Bench bookkeeping
@@ -1000,6 +1016,26 @@ module attribute_setup_tb;
       note_slot(vertex.slot);
     end
 
+    // A triangle culled by facing or by its box is written as a zero-area
+    // one. At LANES 5 the next triangle can be accepted at the sampling edge,
+    // so the cull is noted before its accept.
+    if (done.facing_sampled) begin
+      facing_seen[done.facing_fields][done.facing + 1]++;
+      small_seen[done.small_field][done.facing + 1][done.box_empty]++;
+      if (done.facing_culled && done.small_field && done.box_empty)
+        small_culls++;
+      if (done.small_culled)
+        small_only_culls++;
+      if (done.facing_culled) begin
+        facing_culls++;
+        foreach (setup_watches[n])
+          if (setup_watches[n].accepted == done.facing_accepted)
+            setup_watches[n].new_record = facing_culled(setup_watches[n].new_record);
+        if (index_touched[done.facing_index] == done.facing_accepted)
+          index_record[done.facing_index] = facing_culled(index_record[done.facing_index]);
+      end
+    end
+
     if (done.tri_accepted) begin
       setup_watch_t watch;
       bit [7:0]     s0, s1, s2, index;
@@ -1074,19 +1110,6 @@ module attribute_setup_tb;
     if (done.conflict_stall)
       last_conflict_stall = c;
 
-    // a triangle culled by facing is written as a zero-area one
-    if (done.facing_sampled) begin
-      facing_seen[done.facing_fields][done.facing + 1]++;
-      if (done.facing_culled) begin
-        facing_culls++;
-        foreach (setup_watches[n])
-          if (setup_watches[n].accepted == done.facing_accepted)
-            setup_watches[n].new_record = facing_culled(setup_watches[n].new_record);
-        if (index_touched[done.facing_index] == done.facing_accepted)
-          index_record[done.facing_index] = facing_culled(index_record[done.facing_index]);
-      end
-    end
-
     while (setup_watches.size() > 0 && setup_watches[0].accepted + SETUP_LATENCY + 2 < c)
       void'(setup_watches.pop_front());
   endfunction
@@ -1178,14 +1201,15 @@ module attribute_setup_tb;
     while (n < latency_watches.size()) begin
       int a;
       a = latency_watches[n].accepted;
-      if (cycle >= a + 8 && cycle <= a + 20 && pl_req_ready === 1'b0 && !model.in_reset(cycle)) begin
+      if (cycle > a + SETUP_LATENCY - FRAME && cycle <= a + SETUP_LATENCY + 5 && pl_req_ready === 1'b0 &&
+          !model.in_reset(cycle)) begin
         if (cycle + 1 - a != SETUP_LATENCY)
           fail($sformatf("setup latency %0d for the triangle accepted in %0d, expected %0d",
                          cycle + 1 - a, a, SETUP_LATENCY));
         if (cycle + 1 - a > max_setup_latency)
           max_setup_latency = cycle + 1 - a;
         latency_watches.delete(n);
-      end else if (cycle > a + 20) begin
+      end else if (cycle > a + SETUP_LATENCY + 5) begin
         fail($sformatf("no record write seen for the triangle accepted in %0d", a));
         latency_watches.delete(n);
       end else begin
@@ -1342,6 +1366,12 @@ module attribute_setup_tb;
     for (int n = 0; n < 40; n++)
       pool.push_back(8'(random_range(0, 255)));
     build_mesh(330, pool, 3, 4);
+    foreach (vertex_queue[v]) begin
+      if (chance(40))
+        vertex_queue[v].x = fixed(20, 129 + random_range(0, 254));
+      if (chance(40))
+        vertex_queue[v].y = fixed(30, 129 + random_range(0, 254));
+    end
     fetch_pairs      = 2;
     background_quad  = 70;
     conflict_share   = 60;
@@ -1349,11 +1379,13 @@ module attribute_setup_tb;
     axi_poll         = 61;
   endfunction
 
-  // CONTROL writes with random facing fields land at any cycle of the
-  // triangles in flight.
+  // Four in ten vertices take x, and four in ten y, from one span between
+  // two sample points (20.5 to 21.5 and 30.5 to 31.5 pixels), so that some
+  // boxes hold no sample point. CONTROL writes with random cull fields land
+  // at any cycle of the triangles in flight.
   function automatic void direct_random(int n);
     if (axi_idle() && chance(2))
-      axi_write(REG_CONTROL, {28'd0, 2'(random_word()), 2'b01}, 4'h1);
+      axi_write(REG_CONTROL, {27'd0, 3'(random_word()), 2'b01}, 4'h1);
     if (vertex_queue.size() == 0 && triangle_queue.size() == 0)
       stimulus_complete = 1'b1;
   endfunction
@@ -1841,9 +1873,19 @@ module attribute_setup_tb;
     end
   endfunction
 
+  // At LANES 5 the frames start at 0, 6, 12 and so on, so A and B are
+  // premultiplied in the frames of 12 and 18, C waits for the entry of A
+  // until 18, and the triangles follow each premultiply frame.
   function automatic void check_directed_a();
-    int expected_vertex [3]   = '{a_base + 7, a_base + 12, a_base + 25};
-    int expected_triangle [3] = '{a_base + 14, a_base + 21, a_base + 28};
+    int expected_vertex [3];
+    int expected_triangle [3];
+    if (LANES == 4) begin
+      expected_vertex   = '{a_base + 7, a_base + 12, a_base + 25};
+      expected_triangle = '{a_base + 14, a_base + 21, a_base + 28};
+    end else begin
+      expected_vertex   = '{a_base + 7, a_base + 12, a_base + 22};
+      expected_triangle = '{a_base + 12, a_base + 18, a_base + 24};
+    end
     for (int v = 0; v < 3; v++) begin
       if (!vertex_done.exists(a_vertex[v]) || vertex_done[a_vertex[v]] != expected_vertex[v])
         fail($sformatf("directed vertex %0d did not end in cycle %0d", v, expected_vertex[v]));
@@ -1988,7 +2030,7 @@ module attribute_setup_tb;
         if (triangle_queue.size() > 0) begin
           axi_delay = 2;
           if (chance(10))
-            axi_write(REG_CONTROL, {28'd0, chance(50), chance(50), chance(10), chance(70)},
+            axi_write(REG_CONTROL, {27'd0, chance(50), chance(50), chance(50), chance(10), chance(70)},
                       chance(80) ? 4'hF : 4'h0);
           axi_read(12'(4 * random_range(0, 11)));
           phase_cycle = n;
@@ -2002,79 +2044,252 @@ module attribute_setup_tb;
   // Facing vertices: a small triangle O, A, B with C on the line O-A, the
   // corners P, Q, R of the position range, and E, U, V whose products nearly
   // cancel (Cassini's identity F32 F34 - F33^2 = -1 gives det = -2^-16).
-  localparam int FACING_VERTICES = 10;
+  // F, G, H with J on the line F-G lie between sample points, and K, L, M
+  // with N on the line K-L hold one.
+  localparam int FACING_VERTICES = 18;
   localparam int FACING_SLOT     = 'hD0;
   localparam int FACING_INDEX    = 'hC0;
+  localparam int FACING_SHAPES   = 14;
   localparam int FIBONACCI_32    = 2178309;
   localparam int FIBONACCI_33    = 3524578;
   localparam int FIBONACCI_34    = 5702887;
 
+  // sample point (20.5, 30.5) and spans that hold it, in 16.8
+  localparam int SAMPLE_X = 20 * 256 + 128;
+  localparam int SAMPLE_Y = 30 * 256 + 128;
+  localparam int SPAN_X0  = SAMPLE_X - 128;
+  localparam int SPAN_X1  = SAMPLE_X + 172;
+  localparam int SPAN_Y0  = SAMPLE_Y - 128;
+  localparam int SPAN_Y1  = SAMPLE_Y + 172;
+
   function automatic void queue_facing_vertices();
-    bit [23:0] corner_x [FACING_VERTICES];
-    bit [23:0] corner_y [FACING_VERTICES];
-    corner_x = '{24'(100 * 256), 24'(140 * 256), 24'(100 * 256), 24'(180 * 256), 24'h80_0000, 24'h7F_FFFF,
-                 24'h80_0000, 24'd0, 24'(FIBONACCI_34), 24'(FIBONACCI_33)};
-    corner_y = '{24'(100 * 256), 24'(100 * 256), 24'(130 * 256), 24'(100 * 256), 24'h80_0000, 24'h80_0000,
-                 24'h7F_FFFF, 24'd0, 24'(FIBONACCI_33), 24'(FIBONACCI_32)};
+    int corner_x [FACING_VERTICES];
+    int corner_y [FACING_VERTICES];
+    corner_x = '{100 * 256, 140 * 256, 100 * 256, 180 * 256, -8388608, 8388607, -8388608, 0, FIBONACCI_34,
+                 FIBONACCI_33, SAMPLE_X + 10, SAMPLE_X + 60, SAMPLE_X + 10, SAMPLE_X + 35, SAMPLE_X - 10,
+                 SAMPLE_X + 40, SAMPLE_X - 10, SAMPLE_X + 15};
+    corner_y = '{100 * 256, 100 * 256, 130 * 256, 100 * 256, -8388608, -8388608, 8388607, 0, FIBONACCI_33,
+                 FIBONACCI_32, SAMPLE_Y + 10, SAMPLE_Y + 10, SAMPLE_Y + 60, SAMPLE_Y + 10, SAMPLE_Y - 10,
+                 SAMPLE_Y - 10, SAMPLE_Y + 40, SAMPLE_Y - 10};
     for (int v = 0; v < FACING_VERTICES; v++) begin
       vertex_item_t vertex;
       vertex   = new_vertex(8'(FACING_SLOT + v), 16, 0, 0);
-      vertex.x = corner_x[v];
-      vertex.y = corner_y[v];
+      vertex.x = 24'(corner_x[v]);
+      vertex.y = 24'(corner_y[v]);
       queue_vertex(vertex);
     end
   endfunction
 
   // Per combination: both facings small, at the ends of the range and one
-  // unit of det from zero, and zero area from a point on an edge and from a
-  // repeated slot.
+  // unit of det from zero, zero area from a point on an edge and from a
+  // repeated slot, and both facings and zero area with a box that holds no
+  // sample point and with one that does.
   function automatic void queue_facing_triangles(int combination, int n);
-    int shapes [24] = '{0, 1, 2,  0, 2, 1,  0, 1, 3,  0, 0, 1,  4, 5, 6,  4, 6, 5,  7, 9, 8,  7, 8, 9};
-    for (int t = 0; t < 8; t++) begin
+    int shapes [3 * FACING_SHAPES] = '{0, 1, 2,  0, 2, 1,  0, 1, 3,  0, 0, 1,  4, 5, 6,  4, 6, 5,  7, 9, 8,  7, 8, 9,
+                                       10, 11, 12,  10, 12, 11,  10, 11, 13,  14, 15, 16,  14, 16, 15,  14, 15, 17};
+    for (int t = 0; t < FACING_SHAPES; t++) begin
       triangle_item_t triangle;
-      triangle = new_triangle(8'(FACING_INDEX + 8 * combination + t), 8'(FACING_SLOT + shapes[3 * t]),
+      triangle = new_triangle(8'(FACING_INDEX + FACING_SHAPES * combination + t), 8'(FACING_SLOT + shapes[3 * t]),
                               8'(FACING_SLOT + shapes[3 * t + 1]), 8'(FACING_SLOT + shapes[3 * t + 2]), -1);
       triangle.not_before = n;
       triangle_queue.push_back(triangle);
     end
   endfunction
 
+  // ---------------------------------------------------------------- box cases
+  // Each case is x0, y0, x1, y1, x2, y2 in 16.8 and whether its box holds no
+  // sample point: a box edge on a sample and one LSB short of it on each
+  // side, widths and heights of 0, 1, 255, 256 and 512 LSB, one LSB both
+  // ways, and boxes at both ends of the range and across it.
+  localparam int BOX_CASES = 36;
+  localparam int BOX_SLOT  = 'h00;
+  localparam int BOX_INDEX = 'h00;
+  localparam int LOWEST    = -8388608;
+  localparam int HIGHEST   = 8388607;
+
+  localparam int BOX_TABLE [7 * BOX_CASES] = '{
+    // x sides: right on, right short, left on, left short
+    SAMPLE_X - 100, SPAN_Y0, SAMPLE_X,       SPAN_Y0, SAMPLE_X - 100, SPAN_Y1, 0,
+    SAMPLE_X - 100, SPAN_Y0, SAMPLE_X - 1,   SPAN_Y0, SAMPLE_X - 100, SPAN_Y1, 1,
+    SAMPLE_X,       SPAN_Y0, SAMPLE_X + 100, SPAN_Y0, SAMPLE_X,       SPAN_Y1, 0,
+    SAMPLE_X + 1,   SPAN_Y0, SAMPLE_X + 100, SPAN_Y0, SAMPLE_X + 1,   SPAN_Y1, 1,
+    // y sides: top on, top short, bottom on, bottom short
+    SPAN_X0, SAMPLE_Y - 100, SPAN_X0, SAMPLE_Y,       SPAN_X1, SAMPLE_Y - 100, 0,
+    SPAN_X0, SAMPLE_Y - 100, SPAN_X0, SAMPLE_Y - 1,   SPAN_X1, SAMPLE_Y - 100, 1,
+    SPAN_X0, SAMPLE_Y,       SPAN_X0, SAMPLE_Y + 100, SPAN_X1, SAMPLE_Y,       0,
+    SPAN_X0, SAMPLE_Y + 1,   SPAN_X0, SAMPLE_Y + 100, SPAN_X1, SAMPLE_Y + 1,   1,
+    // widths 0 off and on a sample, 1 off and on, 255, 256 and 512
+    SAMPLE_X + 50,  SPAN_Y0, SAMPLE_X + 50,  SPAN_Y1, SAMPLE_X + 50,  SPAN_Y0 + 150, 1,
+    SAMPLE_X,       SPAN_Y0, SAMPLE_X,       SPAN_Y1, SAMPLE_X,       SPAN_Y0 + 150, 0,
+    SAMPLE_X + 50,  SPAN_Y0, SAMPLE_X + 51,  SPAN_Y0, SAMPLE_X + 50,  SPAN_Y1,       1,
+    SAMPLE_X - 1,   SPAN_Y0, SAMPLE_X,       SPAN_Y0, SAMPLE_X - 1,   SPAN_Y1,       0,
+    SAMPLE_X + 1,   SPAN_Y0, SAMPLE_X + 255, SPAN_Y0, SAMPLE_X + 1,   SPAN_Y1,       1,
+    SAMPLE_X + 1,   SPAN_Y0, SAMPLE_X + 257, SPAN_Y0, SAMPLE_X + 1,   SPAN_Y1,       0,
+    SAMPLE_X + 1,   SPAN_Y0, SAMPLE_X + 513, SPAN_Y0, SAMPLE_X + 1,   SPAN_Y1,       0,
+    // heights, likewise
+    SPAN_X0, SAMPLE_Y + 50, SPAN_X1,       SAMPLE_Y + 50,  SPAN_X0 + 150, SAMPLE_Y + 50, 1,
+    SPAN_X0, SAMPLE_Y,      SPAN_X1,       SAMPLE_Y,       SPAN_X0 + 150, SAMPLE_Y,      0,
+    SPAN_X0, SAMPLE_Y + 50, SPAN_X0,       SAMPLE_Y + 51,  SPAN_X1,       SAMPLE_Y + 50, 1,
+    SPAN_X0, SAMPLE_Y - 1,  SPAN_X0,       SAMPLE_Y,       SPAN_X1,       SAMPLE_Y - 1,  0,
+    SPAN_X0, SAMPLE_Y + 1,  SPAN_X0,       SAMPLE_Y + 255, SPAN_X1,       SAMPLE_Y + 1,  1,
+    SPAN_X0, SAMPLE_Y + 1,  SPAN_X0,       SAMPLE_Y + 257, SPAN_X1,       SAMPLE_Y + 1,  0,
+    SPAN_X0, SAMPLE_Y + 1,  SPAN_X0,       SAMPLE_Y + 513, SPAN_X1,       SAMPLE_Y + 1,  0,
+    // one LSB wide and high
+    SAMPLE_X + 10, SAMPLE_Y + 10, SAMPLE_X + 11, SAMPLE_Y + 10, SAMPLE_X + 10, SAMPLE_Y + 11, 1,
+    // x at the lowest and highest positions, and across the range
+    LOWEST,        SPAN_Y0, LOWEST + 127, SPAN_Y0, LOWEST,        SPAN_Y1, 1,
+    LOWEST,        SPAN_Y0, LOWEST + 128, SPAN_Y0, LOWEST,        SPAN_Y1, 0,
+    HIGHEST - 126, SPAN_Y0, HIGHEST,      SPAN_Y0, HIGHEST - 126, SPAN_Y1, 1,
+    HIGHEST - 127, SPAN_Y0, HIGHEST,      SPAN_Y0, HIGHEST - 127, SPAN_Y1, 0,
+    LOWEST,        SPAN_Y0, HIGHEST,      SPAN_Y0, LOWEST,        SPAN_Y1, 0,
+    // y likewise
+    SPAN_X0, LOWEST,        SPAN_X0, LOWEST + 127, SPAN_X1, LOWEST,        1,
+    SPAN_X0, LOWEST,        SPAN_X0, LOWEST + 128, SPAN_X1, LOWEST,        0,
+    SPAN_X0, HIGHEST - 126, SPAN_X0, HIGHEST,      SPAN_X1, HIGHEST - 126, 1,
+    SPAN_X0, HIGHEST - 127, SPAN_X0, HIGHEST,      SPAN_X1, HIGHEST - 127, 0,
+    SPAN_X0, LOWEST,        SPAN_X0, HIGHEST,      SPAN_X1, LOWEST,        0,
+    // the lowest and highest corners, and the whole range
+    LOWEST,  LOWEST,  LOWEST + 100,  LOWEST,  LOWEST,  LOWEST + 100,  1,
+    HIGHEST, HIGHEST, HIGHEST - 100, HIGHEST, HIGHEST, HIGHEST - 100, 1,
+    LOWEST,  HIGHEST, HIGHEST,       LOWEST,  HIGHEST, HIGHEST,       0
+  };
+
+  // The model's box test is held to the table before any triangle is sent.
+  function automatic void queue_box_vertices();
+    for (int k = 0; k < BOX_CASES; k++) begin
+      position_t corner [3];
+      for (int v = 0; v < 3; v++) begin
+        vertex_item_t vertex;
+        vertex   = new_vertex(8'(BOX_SLOT + 3 * k + v), 16, 0, 0);
+        vertex.x = 24'(BOX_TABLE[7 * k + 2 * v]);
+        vertex.y = 24'(BOX_TABLE[7 * k + 2 * v + 1]);
+        queue_vertex(vertex);
+        corner[v].x  = vertex.x;
+        corner[v].y  = vertex.y;
+        corner[v].rw = '0;
+      end
+      box_checked++;
+      if (setup_box_empty(corner[0], corner[1], corner[2]) != (BOX_TABLE[7 * k + 6] != 0)) begin
+        box_wrong++;
+        fail($sformatf("box case %0d: the model gives %0d", k, setup_box_empty(corner[0], corner[1], corner[2])));
+      end
+    end
+  endfunction
+
+  // Every case in the first orders of its vertices
+  function automatic void queue_box_triangles(int orders, int n);
+    int order [18] = '{0, 1, 2,  0, 2, 1,  1, 0, 2,  1, 2, 0,  2, 0, 1,  2, 1, 0};
+    int index;
+    index = 0;
+    for (int k = 0; k < BOX_CASES; k++) begin
+      for (int o = 0; o < orders; o++) begin
+        triangle_item_t triangle;
+        bit [7:0]       slot [3];
+        for (int v = 0; v < 3; v++)
+          slot[v] = 8'(BOX_SLOT + 3 * k + order[3 * o + v]);
+        triangle = new_triangle(8'(BOX_INDEX + index), slot[0], slot[1], slot[2], -1);
+        triangle.not_before = n;
+        triangle_queue.push_back(triangle);
+        index++;
+      end
+    end
+  endfunction
+
+  // --------------------------------------------------------- aimed writes
   // The offset of the write edge from the accept of the triangle that it is
   // aimed at: A + 5 is sampled by that triangle, A + 6 and A + 7 are not.
   // clk_axi edges close odd cycles, so the parity of A allows 5 and 7 or 6
-  // alone. A triangle is passed over unless its offset has the fewest writes
-  // of all, because the direction of the writes alternates.
+  // alone. The offset with the fewest writes in the current direction is
+  // taken, as long as it has fewer than AIM_REPEATS.
+  //
+  // At LANES 5 the frame of 6 cycles gives every triangle the parity of the
+  // frame start, so once its offsets are done the strip runs out, and a core
+  // reset moves the frame start to the other parity before a new strip.
   localparam int AIM_REPEATS = 2;
+  localparam int SMALL_AIMS  = 48;
+  localparam int FLIPS       = 3;
 
-  function automatic int aim_offset_for(int accepted);
+  function automatic int aim_offset_for(int accepted, const ref int seen [3][2]);
     int best;
     int fewest;
     best   = -1;
-    fewest = aim_seen[0][0];
-    foreach (aim_seen[offset, rise])
-      if (aim_seen[offset][rise] < fewest)
-        fewest = aim_seen[offset][rise];
+    fewest = AIM_REPEATS;
     for (int offset = 5; offset <= 7; offset++)
-      if ((accepted + offset) % 2 == 1 && aim_seen[offset - 5][aim_rise] == fewest)
-        best = offset;
+      if ((accepted + offset) % 2 == 1 && seen[offset - 5][aim_rise] < fewest) begin
+        best   = offset;
+        fewest = seen[offset - 5][aim_rise];
+      end
     return best;
   endfunction
 
-  function automatic string aim_summary();
+  function automatic string aim_summary(const ref int seen [3][2]);
     string text;
     text = "";
     for (int offset = 5; offset <= 7; offset++)
-      text = {text, $sformatf(" A + %0d clear %0d set %0d", offset, aim_seen[offset - 5][0], aim_seen[offset - 5][1])};
+      text = {text, $sformatf(" A + %0d clear %0d set %0d", offset, seen[offset - 5][0], seen[offset - 5][1])};
     return text;
   endfunction
 
-  function automatic bit aims_complete();
-    foreach (aim_seen[offset, rise])
-      if (aim_seen[offset][rise] < AIM_REPEATS)
+  function automatic bit aims_complete(const ref int seen [3][2]);
+    foreach (seen[offset, rise])
+      if (seen[offset][rise] < AIM_REPEATS)
         return 1'b0;
     return 1'b1;
   endfunction
 
+  // One cycle of the writes aimed at the triangles of a strip, which set
+  // and clear a field in turn. Returns 1 once they are all placed or the
+  // strip has run out.
+  function automatic bit aim_writes(int n, ref int seen [3][2], input bit [31:0] set_data,
+                                    input bit [31:0] clear_data);
+    if (aim_open && model.events.write_done) begin
+      if (n - 1 != aim_target)
+        fail($sformatf("CONTROL write aimed at cycle %0d took effect in %0d", aim_target, n - 1));
+      else
+        seen[aim_offset - 5][aim_rise]++;
+      aim_open = 1'b0;
+      aim_rise = !aim_rise;
+    end
+    if (!aim_open && model.events.tri_accepted && write_queue.size() == 0 && aim_offset_for(n - 1, seen) > 0) begin
+      aim_offset  = aim_offset_for(n - 1, seen);
+      aim_target  = n - 1 + aim_offset;
+      aim_request = aim_target - 1;
+      aim_open    = 1'b1;
+    end
+    if (aim_open && n == aim_request)
+      axi_timed(1'b1, REG_CONTROL, aim_rise ? set_data : clear_data, n, 0, 0, 0);
+    aim_short = 1'b0;
+    if (aims_complete(seen) && !aim_open)
+      return 1'b1;
+    if (triangle_queue.size() == 0 && !aim_open) begin
+      if (FRAME % 2 == 0 && parity_flips < FLIPS)
+        aim_short = 1'b1;
+      else
+        fail({"mid-traffic CONTROL writes not all placed:", aim_summary(seen)});
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // A core reset of two or three cycles whose release gives the frame start
+  // the other parity. Returns 1 once the block runs again.
+  function automatic bit flip_parity(int n);
+    if (flip_release == 0 && core_idle() && axi_idle() && n % 2 == 0) begin
+      drive.rst_core_n = 1'b0;
+      flip_release     = n + ((model.frame_base % 2 == 0) ? 3 : 2);
+      parity_flips++;
+    end
+    if (n == flip_release) begin
+      drive.rst_core_n = 1'b1;
+      core_reset_last  = n - 1;
+    end
+    if (flip_release > 0 && n > flip_release + 3) begin
+      flip_release = 0;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic void direct_facing(int n);
     case (facing_step)
       // every combination of the fields over both facings and zero area
@@ -2096,17 +2311,19 @@ module attribute_setup_tb;
       4: if (triangle_queue.size() == 0 && core_idle() && axi_idle()) begin
         axi_read(REG_CULLED);
         facing_combination++;
-        facing_step = (facing_combination < 4) ? 2 : 5;
+        facing_step = (facing_combination < 8) ? 2 : 5;
       end
 
-      // CLEAR written together with both fields
+      // CLEAR written together with the three fields, its data three
+      // cycles before its address, so that the held write data clears
       5: if (axi_idle() && n % 2 == 0) begin
         axi_write(REG_CONTROL, 32'h1, 4'h1);
-        axi_write(REG_CONTROL, 32'hF, 4'h1);
+        axi_timed(1'b1, REG_CONTROL, 32'h1F, n, 3, 0, 0);
         facing_step = 6;
       end
       6: if (axi_idle() && n % 2 == 0) begin
         axi_read(REG_CONTROL);
+        axi_read(REG_TRIANGLES);
         facing_step = 7;
       end
 
@@ -2119,30 +2336,57 @@ module attribute_setup_tb;
         aim_request = -1;
         facing_step = 8;
       end
-      8: begin
-        if (aim_open && model.events.write_done) begin
-          if (n - 1 != aim_target)
-            fail($sformatf("CONTROL write aimed at cycle %0d took effect in %0d", aim_target, n - 1));
-          else
-            aim_seen[aim_offset - 5][aim_rise]++;
-          aim_open = 1'b0;
-          aim_rise = !aim_rise;
-        end
-        if (!aim_open && model.events.tri_accepted && write_queue.size() == 0 && aim_offset_for(n - 1) > 0) begin
-          aim_offset  = aim_offset_for(n - 1);
-          aim_target  = n - 1 + aim_offset;
-          aim_request = aim_target - 1;
-          aim_open    = 1'b1;
-        end
-        if (aim_open && n == aim_request)
-          axi_timed(1'b1, REG_CONTROL, {28'd0, 1'b0, aim_rise, 2'b01}, n, 0, 0, 0);
-        if (aims_complete() && !aim_open) begin
-          facing_step = 9;
-        end else if (triangle_queue.size() == 0 && !aim_open) begin
-          fail({"mid-traffic CONTROL writes not all placed:", aim_summary()});
-          facing_step = 9;
-        end
+      8: if (aim_writes(n, aim_seen, 32'h9, 32'h1)) begin
+        flip_return = 7;
+        facing_step = aim_short ? 17 : 10;
+      end
+
+      // the box cases in every vertex order with CULL_SMALL set, then once
+      // with it clear
+      10: if (core_idle() && axi_idle() && n % 2 == 0) begin
+        axi_write(REG_CONTROL, 32'h11, 4'h1);
+        axi_read(REG_CONTROL);
+        queue_box_vertices();
+        facing_step = 11;
+      end
+      11: if (axi_idle() && vertex_queue.size() == 0) begin
+        queue_box_triangles(6, n);
+        facing_step = 12;
+      end
+      12: if (triangle_queue.size() == 0 && core_idle() && axi_idle() && n % 2 == 0) begin
+        axi_read(REG_CULLED);
+        axi_write(REG_CONTROL, 32'h1, 4'h1);
+        axi_read(REG_CONTROL);
+        facing_step = 13;
+      end
+      13: if (axi_idle()) begin
+        queue_box_triangles(1, n);
+        facing_step = 14;
+      end
+      14: if (triangle_queue.size() == 0 && core_idle() && axi_idle()) begin
+        axi_read(REG_CULLED);
+        facing_step = 15;
+      end
+
+      // CULL_SMALL writes aimed at small triangles of both facings
+      15: if (axi_idle() && n % 2 == 0) begin
+        for (int t = 0; t < SMALL_AIMS; t++)
+          triangle_queue.push_back(new_triangle(8'('h40 + t), 8'(FACING_SLOT + 10), 8'(FACING_SLOT + 11 + t % 2),
+                                                8'(FACING_SLOT + 12 - t % 2), -1));
+        aim_rise    = 1'b1;
+        aim_open    = 1'b0;
+        aim_request = -1;
+        facing_step = 16;
       end
+      16: if (aim_writes(n, small_aim_seen, 32'h11, 32'h1)) begin
+        flip_return = 15;
+        facing_step = aim_short ? 17 : 9;
+      end
+
+      // a core reset that moves the frame start to the other parity
+      17: if (flip_parity(n))
+        facing_step = flip_return;
+
       9: if (core_idle() && axi_idle() && n % 2 == 0) begin
         axi_write(REG_CONTROL, 32'h1, 4'h1);
         axi_read(REG_CONTROL);
@@ -2267,16 +2511,37 @@ module attribute_setup_tb;
   // --------------------------------------------------------------- AXI reset
   // The strip is wound clockwise. Every third triangle is turned
   // counter-clockwise by swapping s0 and s1, and every third has s2 = s0.
-  function automatic void prepare_axi_reset();
-    build_strip(330, 0, 256, 0, 1'b0, 16, 0, 0, 0);
+  // Every fifth is replaced by F, G, H of the facing vertices, whose box
+  // holds no sample point, counter-clockwise and clockwise in turns of two,
+  // so that each facing comes at both parities of A.
+  localparam int SMALL_SLOT = 'hF8;
+
+  function automatic void queue_axi_reset_strip(int triangles);
+    build_strip(triangles, 0, SMALL_SLOT, 0, 1'b0, 16, 0, 0, 0);
     foreach (triangle_queue[t]) begin
       bit [7:0] s0, s1, s2, index;
       {s2, s1, s0, index} = triangle_queue[t].word;
-      if (t % 3 == 1)
+      if (t % 5 == 4)
+        triangle_queue[t].word = {8'(SMALL_SLOT + 2 - t / 10 % 2), 8'(SMALL_SLOT + 1 + t / 10 % 2), 8'(SMALL_SLOT),
+                                  index};
+      else if (t % 3 == 1)
         triangle_queue[t].word = {s2, s0, s1, index};
       else if (t % 3 == 2)
         triangle_queue[t].word = {s0, s1, s0, index};
     end
+  endfunction
+
+  function automatic void prepare_axi_reset();
+    int corner_x [3] = '{SAMPLE_X + 10, SAMPLE_X + 60, SAMPLE_X + 10};
+    int corner_y [3] = '{SAMPLE_Y + 10, SAMPLE_Y + 10, SAMPLE_Y + 60};
+    for (int v = 0; v < 3; v++) begin
+      vertex_item_t vertex;
+      vertex   = new_vertex(8'(SMALL_SLOT + v), 16, 0, 0);
+      vertex.x = 24'(corner_x[v]);
+      vertex.y = 24'(corner_y[v]);
+      queue_vertex(vertex);
+    end
+    queue_axi_reset_strip(520);
     fetch_pairs      = 6;
     background_quad  = 20;
     background_plane = 20;
@@ -2286,68 +2551,117 @@ module attribute_setup_tb;
   endfunction
 
   // Each AXI reset lands while a write and a read are open, with COUNT_EN
-  // cleared and the facing fields set beforehand, and new accesses are
+  // cleared and the cull fields set beforehand, and new accesses are
   // presented in the first clk_axi cycle after it. The open write would set
-  // both fields. The fields go CULL_CW, both, CULL_CCW, both, and the resets
-  // are three clk_axi cycles and one in turn.
+  // all three fields. The fields go CULL_CW, both facings, CULL_CCW, both
+  // facings, twice, then CULL_SMALL alone or with one facing field, and the
+  // resets are three clk_axi cycles and one in turn.
   //
   // The first low cycle N of each reset is aimed at a triangle that the
-  // fields cull, so that N closes 4 to 7 cycles after its accept: A + 4 and
+  // fields cull, by facing in the first eight and by its box alone in the
+  // last eight, so that N closes 4 to 7 cycles after its accept: A + 4 and
   // A + 5 clear its fields before the sampling edge, A + 6 and A + 7 do not.
   // clk_axi edges close odd cycles, so the parity of A allows 4 and 6 or 5
   // and 7. The reset is driven 2 or 4 cycles after the choice, once the open
-  // accesses are in.
-  localparam int       AXI_RESETS   = 8;
-  localparam bit [1:0] RESET_FIELDS [4] = '{2'b01, 2'b11, 2'b10, 2'b11};
+  // accesses are in. At LANES 5, once the offsets of the frame start's
+  // parity are done, a core reset moves it to the other parity and a new
+  // strip follows.
+  localparam int       AXI_RESETS   = 16;
+  localparam bit [2:0] RESET_FIELDS [AXI_RESETS] = '{3'b001, 3'b011, 3'b010, 3'b011, 3'b001, 3'b011, 3'b010, 3'b011,
+                                                     3'b100, 3'b101, 3'b100, 3'b110, 3'b100, 3'b101, 3'b100, 3'b110};
 
   int axi_release;
   int axi_round;
   int reset_aim_seen [4];
 
+  // whether the fields cull a triangle by facing, and by its box alone
+  function automatic bit culled_by_facing(int facing, bit [2:0] fields);
+    return (facing < 0 && fields[0]) || (facing > 0 && fields[1]);
+  endfunction
+
+  function automatic bit culled_by_box(triangle_t triangle, bit [2:0] fields);
+    return fields[2] && triangle.box_empty && triangle.facing != 0 && !culled_by_facing(triangle.facing, fields);
+  endfunction
+
   function automatic int reset_offset_for(int n);
-    int accepted;
-    int facing;
-    int best;
-    int fewest;
+    triangle_t triangle;
+    bit [2:0]  fields;
+    bit        by_box;
+    int        seen [4];
+    int        best;
+    int        fewest;
     if (model.triangles.size() == 0)
       return -1;
-    accepted = model.triangles[$].accepted;
-    facing   = model.triangles[$].facing;
-    if (accepted < n - 2 || !((facing < 0 && model.cull_cw) || (facing > 0 && model.cull_ccw)))
+    triangle = model.triangles[$];
+    fields   = {model.cull_small, model.cull_ccw, model.cull_cw};
+    by_box   = fields[2];
+    if (by_box)
+      seen = small_reset_seen;
+    else
+      seen = reset_aim_seen;
+    if (triangle.accepted < n - 2)
+      return -1;
+    if (by_box ? !culled_by_box(triangle, fields) : !culled_by_facing(triangle.facing, fields))
       return -1;
     best   = -1;
-    fewest = reset_aim_seen[0];
-    foreach (reset_aim_seen[offset])
-      if (reset_aim_seen[offset] < fewest)
-        fewest = reset_aim_seen[offset];
+    fewest = AIM_REPEATS;
     for (int offset = 4; offset <= 7; offset++)
-      if ((accepted + offset) % 2 == 1 && reset_aim_seen[offset - 4] == fewest)
-        best = offset;
+      if ((triangle.accepted + offset) % 2 == 1 && seen[offset - 4] < fewest) begin
+        best   = offset;
+        fewest = seen[offset - 4];
+      end
     return best;
   endfunction
 
-  function automatic string reset_aim_summary();
+  // whether the offsets that the frame start's parity allows are all done
+  function automatic bit parity_done();
+    int seen [4];
+    if (model.cull_small)
+      seen = small_reset_seen;
+    else
+      seen = reset_aim_seen;
+    for (int offset = 4; offset <= 7; offset++)
+      if ((model.frame_base + offset) % 2 == 1 && seen[offset - 4] < AIM_REPEATS)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic string reset_aim_summary(const ref int seen [4]);
     string text;
     text = "";
     for (int offset = 4; offset <= 7; offset++)
-      text = {text, $sformatf(" A + %0d %0d", offset, reset_aim_seen[offset - 4])};
+      text = {text, $sformatf(" A + %0d %0d", offset, seen[offset - 4])};
     return text;
   endfunction
 
   function automatic void direct_axi_reset(int n);
     int offset;
+    // a core reset that moves the frame start to the other parity, after
+    // which the round starts again on a new strip
+    if (phase == 6) begin
+      if (flip_parity(n)) begin
+        if (parity_flips > FLIPS)
+          fail("AXI resets: too many core resets to reach every offset");
+        queue_axi_reset_strip(260);
+        phase_cycle = n + 100;
+        phase       = 1;
+      end
+      return;
+    end
     if (n % 2 == 1)
       return;
     case (phase)
       0: if (n > phase_cycle && axi_idle()) begin
-        axi_timed(1'b1, REG_CONTROL, {28'd0, RESET_FIELDS[axi_round % 4], 2'b00}, n, 0, 0, 0);
+        axi_timed(1'b1, REG_CONTROL, {27'd0, RESET_FIELDS[axi_round], 2'b00}, n, 0, 0, 0);
         phase_cycle = n + 40;
         phase       = 1;
       end
       1: if (n >= phase_cycle && axi_idle()) begin
         offset = reset_offset_for(n);
-        if (offset > 0) begin
-          axi_timed(1'b1, REG_CONTROL, 32'hD, n, 0, 6, 0);
+        if (offset < 0 && FRAME % 2 == 0 && parity_done()) begin
+          phase = 6;
+        end else if (offset > 0) begin
+          axi_timed(1'b1, REG_CONTROL, 32'h1D, n, 0, 6, 0);
           axi_timed(1'b0, REG_Q0_FETCHES, 32'h0, n, 0, 0, 9);
           phase_cycle = model.triangles[$].accepted + offset - 1;
           phase       = 2;
@@ -2448,7 +2762,8 @@ module attribute_setup_tb;
       end else begin
         interval = real'(triangle_accepts[last] - triangle_accepts[first]) / real'(last - first);
         $display("FIGURE triangle_interval_cycles %0.3f", interval);
-        if (interval > 7.0)
+        // An in-order reader waits two frames at LANES 5
+        if (interval > real'((test_name == "inorder" && LANES == 5) ? 2 * FRAME : FRAME))
           fail($sformatf("triangle interval %0.3f cycles", interval));
       end
     end
@@ -2486,16 +2801,43 @@ module attribute_setup_tb;
         if (facing_seen[fields][facing] == 0)
           fail($sformatf("no triangle of facing %0d sampled with fields %b", facing - 1, 2'(fields)));
     if (test_name == "registers")
-      $display("facing: CONTROL writes in mid-traffic at%s", aim_summary());
+      $display("facing: CONTROL writes in mid-traffic at%s", aim_summary(aim_seen));
     if (test_name == "random" && facing_culls == 0)
       fail("no triangle was culled by facing");
     if (test_name == "axi_reset" && axi_resets_with_fields != AXI_RESETS)
       fail("not every AXI reset came after culls by facing");
     if (test_name == "axi_reset") begin
-      $display("facing: AXI resets at%s", reset_aim_summary());
+      $display("facing: AXI resets at%s", reset_aim_summary(reset_aim_seen));
       foreach (reset_aim_seen[offset])
         if (reset_aim_seen[offset] < AIM_REPEATS)
-          fail({"AXI resets not aimed at every offset:", reset_aim_summary()});
+          fail({"AXI resets not aimed at every offset:", reset_aim_summary(reset_aim_seen)});
+    end
+
+    $display("box: %0d culled by the box test, %0d of them by it alone", small_culls, small_only_culls);
+    for (int field = 0; field < 2; field++)
+      for (int empty = 0; empty < 2; empty++)
+        $display("box: CULL_SMALL %0d, box %s, sampled by %0d clockwise, %0d zero and %0d counter-clockwise",
+                 field, empty ? "without sample" : "with sample", small_seen[field][0][empty],
+                 small_seen[field][1][empty], small_seen[field][2][empty]);
+    if (test_name == "registers") begin
+      foreach (small_seen[field, facing, empty])
+        if (small_seen[field][facing][empty] == 0)
+          fail($sformatf("no triangle of facing %0d with box %0d sampled with CULL_SMALL %0d", facing - 1, empty, field));
+      if (box_checked != BOX_CASES || box_wrong != 0)
+        fail($sformatf("box cases: %0d of %0d checked, %0d wrong", box_checked, BOX_CASES, box_wrong));
+      $display("box: CULL_SMALL writes in mid-traffic at%s", aim_summary(small_aim_seen));
+    end
+    if (parity_flips > 0)
+      $display("box: %0d core resets moved the frame start to the other parity", parity_flips);
+    if ((test_name == "random" || test_name == "axi_reset") && small_only_culls == 0)
+      fail("no triangle was culled by its box alone");
+    if (test_name == "random" && small_seen[0][0][1] + small_seen[0][2][1] == 0)
+      fail("no triangle without a sample point was sampled with CULL_SMALL clear");
+    if (test_name == "axi_reset") begin
+      $display("box: AXI resets at%s", reset_aim_summary(small_reset_seen));
+      foreach (small_reset_seen[offset])
+        if (small_reset_seen[offset] < AIM_REPEATS)
+          fail({"AXI resets not aimed at every offset of a box cull:", reset_aim_summary(small_reset_seen)});
     end
 
     if (errors == 0)
@@ -2570,22 +2912,22 @@ module attribute_setup_tb;
         if (previous_fields != 0 && facing_culls > culls_at_axi_reset)
           axi_resets_with_fields++;
 
-        // triangles whose facing the fields culled, by the offset of N
+        // triangles that the fields culled by facing or by box alone, by
+        // the offset of N
         foreach (model.triangles[t]) begin
           int offset;
-          int facing;
           offset = cycle - model.triangles[t].accepted;
-          facing = model.triangles[t].facing;
-          if (offset >= 4 && offset <= 7 &&
-              ((facing < 0 && previous_fields[0]) || (facing > 0 && previous_fields[1])))
+          if (offset >= 4 && offset <= 7 && culled_by_facing(model.triangles[t].facing, previous_fields))
             reset_aim_seen[offset - 4]++;
+          if (offset >= 4 && offset <= 7 && culled_by_box(model.triangles[t], previous_fields))
+            small_reset_seen[offset - 4]++;
         end
       end
       if (axi_reset_last != cycle - 2)
         culls_at_axi_reset = facing_culls;
       axi_reset_last = cycle;
     end
-    previous_fields = {model.cull_ccw, model.cull_cw};
+    previous_fields = {model.cull_small, model.cull_ccw, model.cull_cw};
 
     // power-up resets
     if (n == POWER_UP_CORE + 1)
@@ -2686,6 +3028,20 @@ module attribute_setup_tb;
     axi_resets_with_fields = 0;
     previous_fields      = '0;
     axi_round            = 0;
+    small_culls          = 0;
+    small_only_culls     = 0;
+    aim_short            = 1'b0;
+    parity_flips         = 0;
+    flip_release         = 0;
+    flip_return          = 0;
+    box_checked          = 0;
+    box_wrong            = 0;
+    foreach (small_seen[field, facing, empty])
+      small_seen[field][facing][empty] = 0;
+    foreach (small_aim_seen[offset, rise])
+      small_aim_seen[offset][rise] = 0;
+    foreach (small_reset_seen[offset])
+      small_reset_seen[offset] = 0;
     foreach (reset_aim_seen[offset])
       reset_aim_seen[offset] = 0;
     foreach (facing_seen[fields, facing])
