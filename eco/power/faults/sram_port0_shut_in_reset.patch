diff -u a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -29,7 +29,7 @@
     read_held <= read_enable;
   end
 
-  assign write_port_enable = write_enable | write_held | ~reset_n;
+  assign write_port_enable = write_enable | write_held;
   assign read_port_enable = read_enable | read_held | ~reset_n;
 
   clock_gate u_write_clock_gate (
