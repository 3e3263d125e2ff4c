diff -ruN a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -157,6 +157,7 @@
   // MEMORY
   sram_512x32 u_sram (
     .clk           (gated_clk),
+    .scan_en       (scan_en),
     .write_enable  (sram_write_enable),
     .write_address (sram_write_address),
     .write_data    (sram_write_data),
diff -ruN a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,25 +1,58 @@
 // One histogram bank memory: 512 words of 32 bits, one read-write and one read port.
 module sram_512x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,    // port 0, whole-word write
   input  logic [8:0]  write_address,
   input  logic [31:0] write_data,
   input  logic        read_enable,     // port 1
   input  logic [8:0]  read_address,
-  output logic [31:0] read_data        // valid after the falling edge that follows the read
+  output logic [31:0] read_data        // valid after the falling edge that follows the read, then held
 );
 
+  logic        previous_write;  // a write was registered at the last edge
+  logic        write_port_enable;
+  logic        write_clk;
+  logic        read_clk;
   logic [31:0] port0_data_unused;
 
+  // PORT CLOCKS
+  // Port 0 also takes the edge after each write, so that its input registers hold csb0 high
+  // once its clock stops. The testbench's model of the macro compares every read with the last
+  // registered port 0 access (the kit's model only warns of a read and a write at one edge),
+  // and a held write would turn a later read of that address into a collision.
+  // The wrapper keeps its own copy of the write, without a reset. The bank's newest_valid is
+  // cleared by reset and would miss the closing edge of a write in the first cycle of a reset.
+  always_ff @(posedge clk) begin
+    previous_write <= write_enable;
+  end
+
+  assign write_port_enable = write_enable | previous_write;
+
+  clock_gate u_write_clock_gate (
+    .clk       (clk),
+    .enable    (write_port_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
+  clock_gate u_read_clock_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  // MACRO
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (write_clk),
     .csb0   (~write_enable),
     .web0   (1'b0),
     .wmask0 (4'hF),
     .addr0  (write_address),
     .din0   (write_data),
     .dout0  (port0_data_unused),
-    .clk1   (clk),
+    .clk1   (read_clk),
     .csb1   (~read_enable),
     .addr1  (read_address),
     .dout1  (read_data)
