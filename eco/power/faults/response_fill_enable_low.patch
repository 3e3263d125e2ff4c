diff -ru a/rtl/response_queue.sv b/rtl/response_queue.sv
--- a/rtl/response_queue.sv	2026-12-24 00:15:47.758311815 +0000
+++ b/rtl/response_queue.sv	2026-12-24 01:13:32.806896024 +0000
@@ -100,7 +100,7 @@
       entry_value[allocate_pointer] <= read_value;
     end
 
-    if (return_valid) begin
+    if (return_valid && fill_pointer[1:0] != 2'd2) begin
       entry_value[fill_pointer[1:0]] <= return_data;
     end
   end
