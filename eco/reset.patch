ECO 1, release 1.3: culling by facing, reset check reads CONTROL after each reset
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -448,7 +448,7 @@
   // Sequence
   // ==========================================================================
 
-  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h01, 8'(LANES)};
+  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};
 
   initial begin
     fork
@@ -461,6 +461,7 @@
       core_traffic(8'd7);
       begin
         axi_read(IDENT, IDENT_VALUE);
+        axi_read(CONTROL, 32'd1);
         axi_write(CONTROL, 32'd1);
       end
     join
@@ -471,11 +472,20 @@
     // rst_core_n rises
     core_reset_pulse(cycle + 4, cycle + 7);
     core_traffic(8'd9);
+    axi_read(CONTROL, 32'd1);
 
-    // AXI reset alone, then registers again
+    // AXI reset alone with both facing fields set, then registers again
+    axi_write(CONTROL, 32'hD);
+    axi_read(CONTROL, 32'hD);
     axi_reset_pulse(cycle / 2 + 3, cycle / 2 + 5);
     axi_read(IDENT, IDENT_VALUE);
+    axi_read(CONTROL, 32'd1);
     axi_read(TRIANGLES, 32'd1);
+
+    // Core reset alone with both facing fields set, which it keeps
+    axi_write(CONTROL, 32'hD);
+    core_reset_pulse(cycle + 4, cycle + 7);
+    axi_read(CONTROL, 32'hD);
     repeat (100) next_cycle();
 
     $display("note: axi_bresp or axi_rresp unknown with its valid low in %0d cycles", codes_unknown);
