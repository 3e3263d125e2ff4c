diff -ru a/rtl/stream_buffer.sv b/rtl/stream_buffer.sv
--- a/rtl/stream_buffer.sv	2026-12-24 00:15:47.758782197 +0000
+++ b/rtl/stream_buffer.sv	2026-12-24 01:13:32.334487314 +0000
@@ -54,7 +54,7 @@
 
   // ENTRIES
   always_ff @(posedge clk) begin
-    if (push) begin
+    if (push && write_pointer[POINTER_WIDTH-1:0] != 4'd5) begin
       entry[write_pointer[POINTER_WIDTH-1:0]] <= {push_last, push_data};
     end
   end
