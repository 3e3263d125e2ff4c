diff -ru a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv	2026-12-24 00:15:47.757455739 +0000
+++ b/rtl/bank_engine.sv	2026-12-24 00:42:25.182398474 +0000
@@ -262,7 +262,7 @@
       drain_data <= '0;
     end else begin
       drain_valid <= modify_drain_valid;
-      drain_data <= modify_drain_valid ? source_word : '0;
+      if (modify_drain_valid) drain_data <= source_word;
     end
   end
 
