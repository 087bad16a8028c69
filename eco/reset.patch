diff --git a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
index 1b40e18..3d435b7 100644
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -490,7 +490,7 @@ module reset_tb;
   // Sequence
   // ==========================================================================
 
-  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};
+  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h03, 8'(LANES)};
 
   initial begin
     fork
@@ -516,18 +516,18 @@ module reset_tb;
     core_traffic(8'd9);
     axi_read(CONTROL, 32'd1);
 
-    // AXI reset alone with both facing fields set, then registers again
-    axi_write(CONTROL, 32'hD);
-    axi_read(CONTROL, 32'hD);
+    // AXI reset alone with the three cull fields set, then registers again
+    axi_write(CONTROL, 32'h1D);
+    axi_read(CONTROL, 32'h1D);
     axi_reset_pulse(cycle / 2 + 3, cycle / 2 + 5);
     axi_read(IDENT, IDENT_VALUE);
     axi_read(CONTROL, 32'd1);
     axi_read(TRIANGLES, 32'd1);
 
-    // Core reset alone with both facing fields set, which it keeps
-    axi_write(CONTROL, 32'hD);
+    // Core reset alone with the three cull fields set, which it keeps
+    axi_write(CONTROL, 32'h1D);
     core_reset_pulse(cycle + 4, cycle + 7);
-    axi_read(CONTROL, 32'hD);
+    axi_read(CONTROL, 32'h1D);
     repeat (100) next_cycle();
 
     $display("note: axi_bresp or axi_rresp unknown with its valid low in %0d cycles", codes_unknown);
