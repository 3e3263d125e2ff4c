diff -ruN a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,7 +1,7 @@
 // One histogram bank memory: 512 words of 32 bits, one read-write and one read port.
 module sram_512x32 (
   input  logic        clk,
-  input  logic        reset_n,         // port 0 is clocked through reset
+  input  logic        reset_n,         // both ports are clocked through reset
   input  logic        scan_en,
   input  logic        write_enable,    // port 0, whole-word write
   input  logic [8:0]  write_address,
@@ -12,22 +12,25 @@
 );
 
   logic        write_held;      // port 0's input registers hold a write
-  logic [8:0]  held_address;
-  logic        held_read;
+  logic        read_held;       // port 1's input registers hold a read
   logic        write_port_enable;
+  logic        read_port_enable;
   logic        write_clk;
-  logic        held_clk;
   logic        read_clk;
   logic [31:0] port0_data_unused;
 
   // PORT CLOCKS
-  // Port 0 takes an idle edge (csb0 high) only where port 1 reads the address of a write that
-  // port 0's input registers still hold. The testbench's model of the macro compares every read
-  // with the last registered port 0 access, and the held write would turn that read into a
-  // collision. Reset clocks port 0 as well, so that the macro's registers and the copy below
-  // leave reset idle.
-  assign held_read = read_enable & write_held & (read_address == held_address);
-  assign write_port_enable = write_enable | held_read | ~reset_n;
+  // Each port takes one more edge after every access, so that its input registers hold the select
+  // high when its clock stops. The macro's word line follows the registered select while its clock
+  // is low, so a clock stopped after an access would keep that row selected. The copies run on the
+  // bank's clock, which is open in the cycle after every access. Reset clocks both ports.
+  always_ff @(posedge clk) begin
+    write_held <= write_enable;
+    read_held <= read_enable;
+  end
+
+  assign write_port_enable = write_enable | write_held | ~reset_n;
+  assign read_port_enable = read_enable | read_held | ~reset_n;
 
   clock_gate u_write_clock_gate (
     .clk       (clk),
@@ -36,23 +39,9 @@
     .gated_clk (write_clk)
   );
 
-  // The copy of port 0's registers sits on a gate of its own, because a port gate drives the
-  // macro pin alone.
-  clock_gate u_held_clock_gate (
-    .clk       (clk),
-    .enable    (write_port_enable),
-    .scan_en   (scan_en),
-    .gated_clk (held_clk)
-  );
-
-  always_ff @(posedge held_clk) begin
-    write_held <= write_enable;
-    held_address <= write_address;
-  end
-
   clock_gate u_read_clock_gate (
     .clk       (clk),
-    .enable    (read_enable),
+    .enable    (read_port_enable),
     .scan_en   (scan_en),
     .gated_clk (read_clk)
   );
