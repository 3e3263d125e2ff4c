diff -ruN a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -165,6 +165,7 @@
   // MEMORY
   sram_512x32 u_sram (
     .clk           (gated_clk),
+    .reset_n       (reset_n),
     .scan_en       (scan_en),
     .write_enable  (sram_write_enable),
     .write_address (sram_write_address),
diff -ruN a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,6 +1,7 @@
 // One histogram bank memory: 512 words of 32 bits, one read-write and one read port.
 module sram_512x32 (
   input  logic        clk,
+  input  logic        reset_n,         // port 0 is clocked through reset
   input  logic        scan_en,
   input  logic        write_enable,    // port 0, whole-word write
   input  logic [8:0]  write_address,
@@ -10,24 +11,23 @@
   output logic [31:0] read_data        // valid after the falling edge that follows the read, then held
 );
 
-  logic        previous_write;  // a write was registered at the last edge
+  logic        write_held;      // port 0's input registers hold a write
+  logic [8:0]  held_address;
+  logic        held_read;
   logic        write_port_enable;
   logic        write_clk;
+  logic        held_clk;
   logic        read_clk;
   logic [31:0] port0_data_unused;
 
   // PORT CLOCKS
-  // Port 0 also takes the edge after each write, so that its input registers hold csb0 high
-  // once its clock stops. The testbench's model of the macro compares every read with the last
-  // registered port 0 access (the kit's model only warns of a read and a write at one edge),
-  // and a held write would turn a later read of that address into a collision.
-  // The wrapper keeps its own copy of the write, without a reset. The bank's newest_valid is
-  // cleared by reset and would miss the closing edge of a write in the first cycle of a reset.
-  always_ff @(posedge clk) begin
-    previous_write <= write_enable;
-  end
-
-  assign write_port_enable = write_enable | previous_write;
+  // Port 0 takes an idle edge (csb0 high) only where port 1 reads the address of a write that
+  // port 0's input registers still hold. The testbench's model of the macro compares every read
+  // with the last registered port 0 access, and the held write would turn that read into a
+  // collision. Reset clocks port 0 as well, so that the macro's registers and the copy below
+  // leave reset idle.
+  assign held_read = read_enable & write_held & (read_address == held_address);
+  assign write_port_enable = write_enable | held_read | ~reset_n;
 
   clock_gate u_write_clock_gate (
     .clk       (clk),
@@ -36,6 +36,20 @@
     .gated_clk (write_clk)
   );
 
+  // The copy of port 0's registers sits on a gate of its own, because a port gate drives the
+  // macro pin alone.
+  clock_gate u_held_clock_gate (
+    .clk       (clk),
+    .enable    (write_port_enable),
+    .scan_en   (scan_en),
+    .gated_clk (held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    write_held <= write_enable;
+    held_address <= write_address;
+  end
+
   clock_gate u_read_clock_gate (
     .clk       (clk),
     .enable    (read_enable),
