diff -ru a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv	2026-12-24 00:15:47.758673172 +0000
+++ b/rtl/sram_512x32.sv	2026-12-24 00:42:23.890554611 +0000
@@ -10,6 +10,9 @@
 );
 
   logic [31:0] port0_data_unused;
+  logic        port1_clock;
+
+  clock_gate u_port1_gate (.clk(clk), .enable(1'b0), .scan_en(1'b0), .gated_clk(port1_clock));
 
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
     .clk0   (clk),
@@ -19,7 +22,7 @@
     .addr0  (write_address),
     .din0   (write_data),
     .dout0  (port0_data_unused),
-    .clk1   (clk),
+    .clk1   (port1_clock),
     .csb1   (~read_enable),
     .addr1  (read_address),
     .dout1  (read_data)
