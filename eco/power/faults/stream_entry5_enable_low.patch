diff -u a/rtl/stream_buffer.sv b/rtl/stream_buffer.sv
--- a/rtl/stream_buffer.sv
+++ b/rtl/stream_buffer.sv
@@ -58,7 +58,7 @@
   // ENTRIES
   // One clock gate per entry, open in the cycle that writes it
   for (genvar i = 0; i < STREAM_BUFFER_DEPTH; i++) begin : g_entry
-    assign entry_load[i] = push & (write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i));
+    assign entry_load[i] = push & (write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i)) & (i != 5);
 
     clock_gate u_clock_gate (
       .clk       (clk),
