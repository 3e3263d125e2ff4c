diff -ru a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv	2026-12-24 00:15:47.757455739 +0000
+++ b/rtl/bank_engine.sv	2026-12-24 00:42:25.530074794 +0000
@@ -259,10 +259,14 @@
   always_ff @(posedge gated_clk) begin
     if (!reset_n) begin
       drain_valid <= 1'b0;
-      drain_data <= '0;
     end else begin
       drain_valid <= modify_drain_valid;
-      drain_data <= modify_drain_valid ? source_word : '0;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (modify_drain_valid || drain_valid) begin
+      drain_data <= (reset_n && modify_drain_valid) ? source_word : '0;
     end
   end
 
