diff -u a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -41,7 +41,7 @@
 
   clock_gate u_read_clock_gate (
     .clk       (clk),
-    .enable    (read_port_enable),
+    .enable    (1'b0),
     .scan_en   (scan_en),
     .gated_clk (read_clk)
   );
