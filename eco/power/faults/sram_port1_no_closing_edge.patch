diff -u a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -30,7 +30,7 @@
   end
 
   assign write_port_enable = write_enable | write_held | ~reset_n;
-  assign read_port_enable = read_enable | read_held | ~reset_n;
+  assign read_port_enable = read_enable | ~reset_n;
 
   clock_gate u_write_clock_gate (
     .clk       (clk),
