diff -ru a/rtl/bank_return_bus.sv b/rtl/bank_return_bus.sv
--- a/rtl/bank_return_bus.sv	2026-12-24 00:15:47.757650254 +0000
+++ b/rtl/bank_return_bus.sv	2026-12-24 01:13:33.619176958 +0000
@@ -57,7 +57,9 @@
 
   always_ff @(posedge clk) begin
     for (int p = 0; p < SLICES; p++) begin
-      if (drain_valid[2*p]) begin
+      if (p == SLICES - 1 && !upstream_valid[p]) begin
+        merge_data[p] <= merge_data[p];
+      end else if (drain_valid[2*p]) begin
         merge_data[p] <= drain_data[2*p];
       end else if (drain_valid[2*p+1]) begin
         merge_data[p] <= drain_data[2*p+1];
