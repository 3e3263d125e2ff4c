diff -ru a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv	2026-12-24 00:15:47.757455739 +0000
+++ b/rtl/bank_engine.sv	2026-12-24 00:42:24.823832420 +0000
@@ -250,7 +250,7 @@
   always_ff @(posedge gated_clk) begin
     newest_address <= sram_write_address;
     newest_word <= sram_write_data;
-    older_word <= newest_word;
+    if (older_valid) older_word <= newest_word;
   end
 
   // DRAIN OUTPUT
