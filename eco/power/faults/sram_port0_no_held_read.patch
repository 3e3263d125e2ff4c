diff -u a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -13,6 +13,7 @@
 
   logic        write_held;      // port 0's input registers hold a write
   logic        read_held;       // port 1's input registers hold a read
+  logic [8:0]  held_address;
   logic        write_port_enable;
   logic        read_port_enable;
   logic        write_clk;
@@ -27,9 +28,10 @@
   always_ff @(posedge clk) begin
     write_held <= write_enable;
     read_held <= read_enable;
+    held_address <= write_address;
   end
 
-  assign write_port_enable = write_enable | write_held | ~reset_n;
+  assign write_port_enable = write_enable | (write_held & ~(read_enable & read_address == held_address)) | ~reset_n;
   assign read_port_enable = read_enable | read_held | ~reset_n;
 
   clock_gate u_write_clock_gate (
