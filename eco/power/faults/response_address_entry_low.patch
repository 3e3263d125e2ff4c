diff -u a/rtl/response_queue.sv b/rtl/response_queue.sv
--- a/rtl/response_queue.sv
+++ b/rtl/response_queue.sv
@@ -109,7 +109,7 @@
 
     clock_gate u_address_clock_gate (
       .clk       (clk),
-      .enable    (address_load[i]),
+      .enable    (address_load[i] & (i != 1)),
       .scan_en   (scan_en),
       .gated_clk (address_clk[i])
     );
