diff -u a/rtl/bank_return_bus.sv b/rtl/bank_return_bus.sv
--- a/rtl/bank_return_bus.sv
+++ b/rtl/bank_return_bus.sv
@@ -61,7 +61,7 @@
   // A column's word loads only when a valid word enters it, so merge_data holds its last word
   // while merge_valid is low. The drain sequencer reads arrival_data only with arrival_valid.
   for (genvar p = 0; p < SLICES; p++) begin : g_column
-    assign merge_load[p] = drain_valid[2*p] | drain_valid[2*p+1] | upstream_valid[p];
+    assign merge_load[p] = p == SLICES - 1 ? upstream_valid[p] : drain_valid[2*p] | drain_valid[2*p+1] | upstream_valid[p];
 
     clock_gate u_clock_gate (
       .clk       (clk),
