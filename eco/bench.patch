ECO 1, release 1.3: culling by facing, testbench cases in the registers, AXI reset and random runs
--- a/tb/attribute_setup_tb.sv
+++ b/tb/attribute_setup_tb.sv
@@ -281,6 +281,22 @@
   int  phase_cycle;
   int  directed_count;
 
+  // culling by facing: sampled triangles by fields and facing, and the
+  // CONTROL writes aimed at the sampling edge of a triangle
+  int  facing_seen [4][3];
+  int  facing_culls;
+  int  facing_step;
+  int  facing_combination;
+  int  aim_request;
+  int  aim_target;
+  int  aim_offset;
+  bit  aim_rise;
+  bit  aim_open;
+  int  aim_seen [3][2];
+  int  culls_at_axi_reset;
+  int  axi_resets_with_fields;
+  bit [1:0] previous_fields;
+
   // ===========================================================================
   // Bench bookkeeping
   // ===========================================================================
@@ -1058,6 +1074,19 @@
     if (done.conflict_stall)
       last_conflict_stall = c;
 
+    // a triangle culled by facing is written as a zero-area one
+    if (done.facing_sampled) begin
+      facing_seen[done.facing_fields][done.facing + 1]++;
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
     while (setup_watches.size() > 0 && setup_watches[0].accepted + SETUP_LATENCY + 2 < c)
       void'(setup_watches.pop_front());
   endfunction
@@ -1320,6 +1349,15 @@
     axi_poll         = 61;
   endfunction
 
+  // CONTROL writes with random facing fields land at any cycle of the
+  // triangles in flight.
+  function automatic void direct_random(int n);
+    if (axi_idle() && chance(2))
+      axi_write(REG_CONTROL, {28'd0, 2'(random_word()), 2'b01}, 4'h1);
+    if (vertex_queue.size() == 0 && triangle_queue.size() == 0)
+      stimulus_complete = 1'b1;
+  endfunction
+
   // ----------------------------------------------------------------- special
   localparam int SPECIAL_VERTICES = 26;
 
@@ -1882,6 +1920,10 @@
   endfunction
 
   function automatic void direct_registers(int n);
+    if (facing_step > 0) begin
+      direct_facing(n);
+      return;
+    end
     if (!axi_idle() || n % 2 == 1)
       return;
     phase++;
@@ -1946,18 +1988,172 @@
         if (triangle_queue.size() > 0) begin
           axi_delay = 2;
           if (chance(10))
-            axi_write(REG_CONTROL, {30'd0, chance(10), chance(70)}, chance(80) ? 4'hF : 4'h0);
+            axi_write(REG_CONTROL, {28'd0, chance(50), chance(50), chance(10), chance(70)},
+                      chance(80) ? 4'hF : 4'h0);
           axi_read(12'(4 * random_range(0, 11)));
           phase_cycle = n;
         end else if (core_idle() && n > phase_cycle + 60) begin
-          axi_write(REG_CONTROL, 32'h1, 4'h1);
-          axi_read(REG_STATUS);
-          stimulus_complete = 1'b1;
+          facing_step = 1;
         end
       end
     endcase
   endfunction
 
+  // Facing vertices: a small triangle O, A, B with C on the line O-A, the
+  // corners P, Q, R of the position range, and E, U, V whose products nearly
+  // cancel (Cassini's identity F32 F34 - F33^2 = -1 gives det = -2^-16).
+  localparam int FACING_VERTICES = 10;
+  localparam int FACING_SLOT     = 'hD0;
+  localparam int FACING_INDEX    = 'hC0;
+  localparam int FIBONACCI_32    = 2178309;
+  localparam int FIBONACCI_33    = 3524578;
+  localparam int FIBONACCI_34    = 5702887;
+
+  function automatic void queue_facing_vertices();
+    bit [23:0] corner_x [FACING_VERTICES];
+    bit [23:0] corner_y [FACING_VERTICES];
+    corner_x = '{24'(100 * 256), 24'(140 * 256), 24'(100 * 256), 24'(180 * 256), 24'h80_0000, 24'h7F_FFFF,
+                 24'h80_0000, 24'd0, 24'(FIBONACCI_34), 24'(FIBONACCI_33)};
+    corner_y = '{24'(100 * 256), 24'(100 * 256), 24'(130 * 256), 24'(100 * 256), 24'h80_0000, 24'h80_0000,
+                 24'h7F_FFFF, 24'd0, 24'(FIBONACCI_33), 24'(FIBONACCI_32)};
+    for (int v = 0; v < FACING_VERTICES; v++) begin
+      vertex_item_t vertex;
+      vertex   = new_vertex(8'(FACING_SLOT + v), 16, 0, 0);
+      vertex.x = corner_x[v];
+      vertex.y = corner_y[v];
+      queue_vertex(vertex);
+    end
+  endfunction
+
+  // Per combination: both facings small, at the ends of the range and one
+  // unit of det from zero, and zero area from a point on an edge and from a
+  // repeated slot.
+  function automatic void queue_facing_triangles(int combination, int n);
+    int shapes [24] = '{0, 1, 2,  0, 2, 1,  0, 1, 3,  0, 0, 1,  4, 5, 6,  4, 6, 5,  7, 9, 8,  7, 8, 9};
+    for (int t = 0; t < 8; t++) begin
+      triangle_item_t triangle;
+      triangle = new_triangle(8'(FACING_INDEX + 8 * combination + t), 8'(FACING_SLOT + shapes[3 * t]),
+                              8'(FACING_SLOT + shapes[3 * t + 1]), 8'(FACING_SLOT + shapes[3 * t + 2]), -1);
+      triangle.not_before = n;
+      triangle_queue.push_back(triangle);
+    end
+  endfunction
+
+  // The offset of the write edge from the accept of the triangle that it is
+  // aimed at: A + 5 is sampled by that triangle, A + 6 and A + 7 are not.
+  // clk_axi edges close odd cycles, so the parity of A allows 5 and 7 or 6
+  // alone. A triangle is passed over unless its offset has the fewest writes
+  // of all, because the direction of the writes alternates.
+  localparam int AIM_REPEATS = 2;
+
+  function automatic int aim_offset_for(int accepted);
+    int best;
+    int fewest;
+    best   = -1;
+    fewest = aim_seen[0][0];
+    foreach (aim_seen[offset, rise])
+      if (aim_seen[offset][rise] < fewest)
+        fewest = aim_seen[offset][rise];
+    for (int offset = 5; offset <= 7; offset++)
+      if ((accepted + offset) % 2 == 1 && aim_seen[offset - 5][aim_rise] == fewest)
+        best = offset;
+    return best;
+  endfunction
+
+  function automatic string aim_summary();
+    string text;
+    text = "";
+    for (int offset = 5; offset <= 7; offset++)
+      text = {text, $sformatf(" A + %0d clear %0d set %0d", offset, aim_seen[offset - 5][0], aim_seen[offset - 5][1])};
+    return text;
+  endfunction
+
+  function automatic bit aims_complete();
+    foreach (aim_seen[offset, rise])
+      if (aim_seen[offset][rise] < AIM_REPEATS)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void direct_facing(int n);
+    case (facing_step)
+      // every combination of the fields over both facings and zero area
+      1: begin
+        axi_delay = 0;
+        queue_facing_vertices();
+        facing_combination = 0;
+        facing_step        = 2;
+      end
+      2: if (axi_idle() && n % 2 == 0) begin
+        axi_write(REG_CONTROL, 32'(4 * facing_combination + 1), 4'h1);
+        axi_read(REG_CONTROL);
+        facing_step = 3;
+      end
+      3: if (axi_idle() && vertex_queue.size() == 0) begin
+        queue_facing_triangles(facing_combination, n);
+        facing_step = 4;
+      end
+      4: if (triangle_queue.size() == 0 && core_idle() && axi_idle()) begin
+        axi_read(REG_CULLED);
+        facing_combination++;
+        facing_step = (facing_combination < 4) ? 2 : 5;
+      end
+
+      // CLEAR written together with both fields
+      5: if (axi_idle() && n % 2 == 0) begin
+        axi_write(REG_CONTROL, 32'h1, 4'h1);
+        axi_write(REG_CONTROL, 32'hF, 4'h1);
+        facing_step = 6;
+      end
+      6: if (axi_idle() && n % 2 == 0) begin
+        axi_read(REG_CONTROL);
+        facing_step = 7;
+      end
+
+      // CONTROL writes in mid-traffic, each aimed at one triangle of a strip
+      7: if (axi_idle() && n % 2 == 0) begin
+        axi_write(REG_CONTROL, 32'h1, 4'h1);
+        build_strip(40, 'h80, 64, 'h60, 1'b0, 16, 600, 0, 0);
+        aim_rise    = 1'b1;
+        aim_open    = 1'b0;
+        aim_request = -1;
+        facing_step = 8;
+      end
+      8: begin
+        if (aim_open && model.events.write_done) begin
+          if (n - 1 != aim_target)
+            fail($sformatf("CONTROL write aimed at cycle %0d took effect in %0d", aim_target, n - 1));
+          else
+            aim_seen[aim_offset - 5][aim_rise]++;
+          aim_open = 1'b0;
+          aim_rise = !aim_rise;
+        end
+        if (!aim_open && model.events.tri_accepted && write_queue.size() == 0 && aim_offset_for(n - 1) > 0) begin
+          aim_offset  = aim_offset_for(n - 1);
+          aim_target  = n - 1 + aim_offset;
+          aim_request = aim_target - 1;
+          aim_open    = 1'b1;
+        end
+        if (aim_open && n == aim_request)
+          axi_timed(1'b1, REG_CONTROL, {28'd0, 1'b0, aim_rise, 2'b01}, n, 0, 0, 0);
+        if (aims_complete() && !aim_open) begin
+          facing_step = 9;
+        end else if (triangle_queue.size() == 0 && !aim_open) begin
+          fail({"mid-traffic CONTROL writes not all placed:", aim_summary()});
+          facing_step = 9;
+        end
+      end
+      9: if (core_idle() && axi_idle() && n % 2 == 0) begin
+        axi_write(REG_CONTROL, 32'h1, 4'h1);
+        axi_read(REG_CONTROL);
+        axi_read(REG_IDENT);
+        axi_read(REG_STATUS);
+        stimulus_complete = 1'b1;
+      end
+      default: ;
+    endcase
+  endfunction
+
   // -------------------------------------------------------------- core reset
   bit [7:0] kept_slot;
   bit [7:0] kept_index;
@@ -2069,55 +2265,120 @@
   endfunction
 
   // --------------------------------------------------------------- AXI reset
+  // The strip is wound clockwise. Every third triangle is turned
+  // counter-clockwise by swapping s0 and s1, and every third has s2 = s0.
   function automatic void prepare_axi_reset();
     build_strip(330, 0, 256, 0, 1'b0, 16, 0, 0, 0);
+    foreach (triangle_queue[t]) begin
+      bit [7:0] s0, s1, s2, index;
+      {s2, s1, s0, index} = triangle_queue[t].word;
+      if (t % 3 == 1)
+        triangle_queue[t].word = {s2, s0, s1, index};
+      else if (t % 3 == 2)
+        triangle_queue[t].word = {s0, s1, s0, index};
+    end
     fetch_pairs      = 6;
     background_quad  = 20;
     background_plane = 20;
     axi_delay        = 3;
     phase            = 0;
+    phase_cycle      = 300;
   endfunction
 
   // Each AXI reset lands while a write and a read are open, with COUNT_EN
-  // cleared beforehand, and new accesses are presented in the first clk_axi
-  // cycle after it.
+  // cleared and the facing fields set beforehand, and new accesses are
+  // presented in the first clk_axi cycle after it. The open write would set
+  // both fields. The fields go CULL_CW, both, CULL_CCW, both, and the resets
+  // are three clk_axi cycles and one in turn.
+  //
+  // The first low cycle N of each reset is aimed at a triangle that the
+  // fields cull, so that N closes 4 to 7 cycles after its accept: A + 4 and
+  // A + 5 clear its fields before the sampling edge, A + 6 and A + 7 do not.
+  // clk_axi edges close odd cycles, so the parity of A allows 4 and 6 or 5
+  // and 7. The reset is driven 2 or 4 cycles after the choice, once the open
+  // accesses are in.
+  localparam int       AXI_RESETS   = 8;
+  localparam bit [1:0] RESET_FIELDS [4] = '{2'b01, 2'b11, 2'b10, 2'b11};
+
   int axi_release;
+  int axi_round;
+  int reset_aim_seen [4];
+
+  function automatic int reset_offset_for(int n);
+    int accepted;
+    int facing;
+    int best;
+    int fewest;
+    if (model.triangles.size() == 0)
+      return -1;
+    accepted = model.triangles[$].accepted;
+    facing   = model.triangles[$].facing;
+    if (accepted < n - 2 || !((facing < 0 && model.cull_cw) || (facing > 0 && model.cull_ccw)))
+      return -1;
+    best   = -1;
+    fewest = reset_aim_seen[0];
+    foreach (reset_aim_seen[offset])
+      if (reset_aim_seen[offset] < fewest)
+        fewest = reset_aim_seen[offset];
+    for (int offset = 4; offset <= 7; offset++)
+      if ((accepted + offset) % 2 == 1 && reset_aim_seen[offset - 4] == fewest)
+        best = offset;
+    return best;
+  endfunction
+
+  function automatic string reset_aim_summary();
+    string text;
+    text = "";
+    for (int offset = 4; offset <= 7; offset++)
+      text = {text, $sformatf(" A + %0d %0d", offset, reset_aim_seen[offset - 4])};
+    return text;
+  endfunction
 
   function automatic void direct_axi_reset(int n);
+    int offset;
     if (n % 2 == 1)
       return;
     case (phase)
-      0, 5: if (n > 300 + 900 * (phase / 5) && axi_idle()) begin
-        axi_timed(1'b1, REG_CONTROL, 32'h0, n, 0, 0, 0);
-        phase++;
+      0: if (n > phase_cycle && axi_idle()) begin
+        axi_timed(1'b1, REG_CONTROL, {28'd0, RESET_FIELDS[axi_round % 4], 2'b00}, n, 0, 0, 0);
+        phase_cycle = n + 40;
+        phase       = 1;
       end
-      1, 6: if (axi_idle()) begin
-        axi_timed(1'b1, REG_CONTROL, 32'h1, n, 0, 6, 0);
-        axi_timed(1'b0, REG_Q0_FETCHES, 32'h0, n, 0, 0, 9);
-        phase_cycle = n + 4;
-        phase++;
+      1: if (n >= phase_cycle && axi_idle()) begin
+        offset = reset_offset_for(n);
+        if (offset > 0) begin
+          axi_timed(1'b1, REG_CONTROL, 32'hD, n, 0, 6, 0);
+          axi_timed(1'b0, REG_Q0_FETCHES, 32'h0, n, 0, 0, 9);
+          phase_cycle = model.triangles[$].accepted + offset - 1;
+          phase       = 2;
+        end else if (triangle_queue.size() == 0) begin
+          fail($sformatf("AXI reset %0d found no triangle to aim at", axi_round + 1));
+          phase = 5;
+        end
       end
-      2, 7: if (n == phase_cycle) begin
+      2: if (n == phase_cycle) begin
         drive.axi_aresetn = 1'b0;
-        phase_cycle = n + ((phase == 2) ? 6 : 2);
-        phase++;
+        phase_cycle       = n + ((axi_round % 2 == 0) ? 6 : 2);
+        phase             = 3;
       end
-      3, 8: if (n == phase_cycle) begin
+      3: if (n == phase_cycle) begin
         drive.axi_aresetn = 1'b1;
         write_queue.delete();
         read_queue.delete();
         axi_timed(1'b1, 12'h040, 32'h1, n, 0, 0, 0);
         axi_timed(1'b0, REG_CONTROL, 32'h0, n, 0, 0, 0);
         axi_release = n;
-        phase++;
+        phase       = 4;
       end
-      4, 9: if (n == axi_release + 4) begin
+      4: if (n == axi_release + 4) begin
         if (!(model.events.aw_done && model.events.w_done && model.events.read_done))
           fail("an access presented in the first clk_axi cycle after the AXI reset was not accepted in the next");
         read_all_registers();
-        phase = (phase == 4) ? 5 : 10;
+        axi_round++;
+        phase_cycle = n;
+        phase       = (axi_round < AXI_RESETS) ? 0 : 5;
       end
-      10: if (triangle_queue.size() > 0) begin
+      5: if (triangle_queue.size() > 0) begin
         if (axi_idle() && chance(20))
           axi_read(12'(4 * random_range(0, 11)));
       end else begin
@@ -2167,6 +2428,7 @@
       "registers":  direct_registers(n);
       "core_reset": direct_core_reset(n);
       "axi_reset":  direct_axi_reset(n);
+      "random":     direct_random(n);
       default:      if (vertex_queue.size() == 0 && triangle_queue.size() == 0) stimulus_complete = 1'b1;
     endcase
   endfunction
@@ -2213,8 +2475,28 @@
       fail("too few register reads during the core resets");
     if (test_name == "registers" && (idle_seen == 0 || busy_seen == 0))
       fail("STATUS.IDLE was not read both set and clear");
-    if (test_name == "axi_reset" && axi_reset_count != 2)
+    if (test_name == "axi_reset" && axi_reset_count != AXI_RESETS)
       fail("not every AXI reset ran");
+    $display("facing: %0d culled by facing", facing_culls);
+    foreach (facing_seen[fields])
+      $display("facing: fields %b sampled by %0d clockwise, %0d zero and %0d counter-clockwise", 2'(fields),
+               facing_seen[fields][0], facing_seen[fields][1], facing_seen[fields][2]);
+    if (test_name == "registers" || test_name == "random" || test_name == "axi_reset")
+      foreach (facing_seen[fields, facing])
+        if (facing_seen[fields][facing] == 0)
+          fail($sformatf("no triangle of facing %0d sampled with fields %b", facing - 1, 2'(fields)));
+    if (test_name == "registers")
+      $display("facing: CONTROL writes in mid-traffic at%s", aim_summary());
+    if (test_name == "random" && facing_culls == 0)
+      fail("no triangle was culled by facing");
+    if (test_name == "axi_reset" && axi_resets_with_fields != AXI_RESETS)
+      fail("not every AXI reset came after culls by facing");
+    if (test_name == "axi_reset") begin
+      $display("facing: AXI resets at%s", reset_aim_summary());
+      foreach (reset_aim_seen[offset])
+        if (reset_aim_seen[offset] < AIM_REPEATS)
+          fail({"AXI resets not aimed at every offset:", reset_aim_summary()});
+    end
 
     if (errors == 0)
       $display("BENCH PASS");
@@ -2283,10 +2565,27 @@
       drop_watches();
     if (current.axi_edge && !current.axi_aresetn) begin
       axi_exempt_until = cycle + 6;
-      if (axi_reset_last != cycle - 2 && cycle > 2 * POWER_UP_AXI + 2)
+      if (axi_reset_last != cycle - 2 && cycle > 2 * POWER_UP_AXI + 2) begin
         axi_reset_count++;
+        if (previous_fields != 0 && facing_culls > culls_at_axi_reset)
+          axi_resets_with_fields++;
+
+        // triangles whose facing the fields culled, by the offset of N
+        foreach (model.triangles[t]) begin
+          int offset;
+          int facing;
+          offset = cycle - model.triangles[t].accepted;
+          facing = model.triangles[t].facing;
+          if (offset >= 4 && offset <= 7 &&
+              ((facing < 0 && previous_fields[0]) || (facing > 0 && previous_fields[1])))
+            reset_aim_seen[offset - 4]++;
+        end
+      end
+      if (axi_reset_last != cycle - 2)
+        culls_at_axi_reset = facing_culls;
       axi_reset_last = cycle;
     end
+    previous_fields = {model.cull_ccw, model.cull_cw};
 
     // power-up resets
     if (n == POWER_UP_CORE + 1)
@@ -2375,6 +2674,24 @@
     axi_exempt_until     = 0;
     a_base               = 0;
     axi_release          = 0;
+    facing_culls         = 0;
+    facing_step          = 0;
+    facing_combination   = 0;
+    aim_request          = -1;
+    aim_target           = -1;
+    aim_offset           = 0;
+    aim_rise             = 1'b0;
+    aim_open             = 1'b0;
+    culls_at_axi_reset   = 0;
+    axi_resets_with_fields = 0;
+    previous_fields      = '0;
+    axi_round            = 0;
+    foreach (reset_aim_seen[offset])
+      reset_aim_seen[offset] = 0;
+    foreach (facing_seen[fields, facing])
+      facing_seen[fields][facing] = 0;
+    foreach (aim_seen[offset, rise])
+      aim_seen[offset][rise] = 0;
     near_shapes          = 0;
     near_tried           = 0;
     for (int k = 0; k < 4; k++) begin
