diff -ru a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv	2026-12-24 00:15:47.758673172 +0000
+++ b/rtl/sram_512x32.sv	2026-12-24 00:42:23.219761861 +0000
@@ -10,9 +10,12 @@
 );
 
   logic [31:0] port0_data_unused;
+  logic        port0_clock;
+
+  clock_gate u_port0_gate (.clk(clk), .enable(1'b0), .scan_en(1'b0), .gated_clk(port0_clock));
 
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clock),
     .csb0   (~write_enable),
     .web0   (1'b0),
     .wmask0 (4'hF),
