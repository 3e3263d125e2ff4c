diff -u a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -295,7 +295,7 @@
 
   // The newest entry loads with each write, and the older one takes it while it is valid.
   assign newest_load = sram_write_enable;
-  assign older_load = newest_valid;
+  assign older_load = newest_valid & ~sram_write_enable;
 
   clock_gate u_newest_clock_gate (
     .clk       (gated_clk),
