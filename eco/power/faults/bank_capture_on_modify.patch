diff -ru a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv	2026-12-24 00:15:47.757455739 +0000
+++ b/rtl/bank_engine.sv	2026-12-24 00:42:24.183277469 +0000
@@ -202,7 +202,10 @@
     modify_address <= fetch_address;
     modify_from_newest <= newest_match;
     modify_from_older <= older_match;
-    capture_word <= sram_read_data;
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (modify_valid) capture_word <= sram_read_data;
   end
 
   assign modify_update = modify_valid & ~modify_drain;
