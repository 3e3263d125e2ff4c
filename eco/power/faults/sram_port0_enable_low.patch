diff -u a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -31,7 +31,7 @@
 
   clock_gate u_write_clock_gate (
     .clk       (clk),
-    .enable    (write_port_enable),
+    .enable    (1'b0),
     .scan_en   (scan_en),
     .gated_clk (write_clk)
   );
