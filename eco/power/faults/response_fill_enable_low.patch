diff -u a/rtl/response_queue.sv b/rtl/response_queue.sv
--- a/rtl/response_queue.sv
+++ b/rtl/response_queue.sv
@@ -104,7 +104,7 @@
   // when a slice response fills it. Each has a clock gate open only in those cycles.
   for (genvar i = 0; i < RESPONSE_QUEUE_DEPTH; i++) begin : g_entry
     assign address_load[i] = read_execute & (allocate_pointer == 2'(i));
-    assign fill_load[i] = return_valid & (fill_pointer[1:0] == 2'(i));
+    assign fill_load[i] = return_valid & (fill_pointer[1:0] == 2'(i)) & (i != 2);
     assign value_load[i] = address_load[i] | fill_load[i];
 
     clock_gate u_address_clock_gate (
