diff -ru a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv	2026-12-24 17:00:53.502902846 +0000
+++ b/rtl/bank_engine.sv	2026-12-24 17:00:53.510823934 +0000
@@ -1,5 +1,5 @@
 // Histogram bank engine with read-modify-write forwarding, drain reads and reset clear.
-module bank_engine
+module bank_engine_renamed
   import tdc_pkg::*;
 (
   input  logic        clk,
diff -ru a/rtl/tdc_readout.sv b/rtl/tdc_readout.sv
--- a/rtl/tdc_readout.sv	2026-12-24 17:00:53.502979810 +0000
+++ b/rtl/tdc_readout.sv	2026-12-24 17:00:53.514966288 +0000
@@ -423,7 +423,7 @@
   assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;
 
   // BANK ENGINES
-  bank_engine u_bank0 (
+  bank_engine_renamed u_bank0 (
     .clk            (clk),
     .rst_n          (column_rst_n[0]),
     .scan_en        (scan_en),
@@ -440,7 +440,7 @@
     .drain_data     (drain_data[0])
   );
 
-  bank_engine u_bank1 (
+  bank_engine_renamed u_bank1 (
     .clk            (clk),
     .rst_n          (column_rst_n[0]),
     .scan_en        (scan_en),
@@ -457,7 +457,7 @@
     .drain_data     (drain_data[1])
   );
 
-  bank_engine u_bank2 (
+  bank_engine_renamed u_bank2 (
     .clk            (clk),
     .rst_n          (column_rst_n[1]),
     .scan_en        (scan_en),
@@ -474,7 +474,7 @@
     .drain_data     (drain_data[2])
   );
 
-  bank_engine u_bank3 (
+  bank_engine_renamed u_bank3 (
     .clk            (clk),
     .rst_n          (column_rst_n[1]),
     .scan_en        (scan_en),
@@ -491,7 +491,7 @@
     .drain_data     (drain_data[3])
   );
 
-  bank_engine u_bank4 (
+  bank_engine_renamed u_bank4 (
     .clk            (clk),
     .rst_n          (column_rst_n[2]),
     .scan_en        (scan_en),
@@ -508,7 +508,7 @@
     .drain_data     (drain_data[4])
   );
 
-  bank_engine u_bank5 (
+  bank_engine_renamed u_bank5 (
     .clk            (clk),
     .rst_n          (column_rst_n[2]),
     .scan_en        (scan_en),
@@ -525,7 +525,7 @@
     .drain_data     (drain_data[5])
   );
 
-  bank_engine u_bank6 (
+  bank_engine_renamed u_bank6 (
     .clk            (clk),
     .rst_n          (column_rst_n[3]),
     .scan_en        (scan_en),
@@ -544,7 +544,7 @@
 
   // The last bank passes its turn to no one.
   /* verilator lint_off PINCONNECTEMPTY */
-  bank_engine u_bank7 (
+  bank_engine_renamed u_bank7 (
     .clk            (clk),
     .rst_n          (column_rst_n[3]),
     .scan_en        (scan_en),
