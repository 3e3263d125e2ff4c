diff -u a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -27,7 +27,7 @@
   // collision. Reset clocks port 0 as well, so that the macro's registers and the copy below
   // leave reset idle.
   assign held_read = read_enable & write_held & (read_address == held_address);
-  assign write_port_enable = write_enable | held_read | ~reset_n;
+  assign write_port_enable = write_enable | ~reset_n;
 
   clock_gate u_write_clock_gate (
     .clk       (clk),
