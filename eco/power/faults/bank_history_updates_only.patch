diff -ru a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv	2026-12-24 00:15:47.757455739 +0000
+++ b/rtl/bank_engine.sv	2026-12-24 00:42:24.473077876 +0000
@@ -248,8 +248,10 @@
   end
 
   always_ff @(posedge gated_clk) begin
-    newest_address <= sram_write_address;
-    newest_word <= sram_write_data;
+    if (modify_update) begin
+      newest_address <= sram_write_address;
+      newest_word <= sram_write_data;
+    end
     older_word <= newest_word;
   end
 
