diff -u a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -271,7 +271,7 @@
 
   // Each entry is read only while its valid bit is set, so it loads only when that bit does.
   assign newest_load = sram_write_enable;
-  assign older_load = newest_valid;
+  assign older_load = newest_valid & ~sram_write_enable;
 
   clock_gate u_newest_clock_gate (
     .clk       (gated_clk),
