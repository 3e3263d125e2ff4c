diff -ru a/rtl/response_queue.sv b/rtl/response_queue.sv
--- a/rtl/response_queue.sv	2026-12-24 00:15:47.758311815 +0000
+++ b/rtl/response_queue.sv	2026-12-24 01:13:33.227916097 +0000
@@ -96,7 +96,7 @@
 
   always_ff @(posedge clk) begin
     if (read_execute) begin
-      entry_address[allocate_pointer] <= read_address;
+      if (allocate_pointer != 2'd1) entry_address[allocate_pointer] <= read_address;
       entry_value[allocate_pointer] <= read_value;
     end
 
