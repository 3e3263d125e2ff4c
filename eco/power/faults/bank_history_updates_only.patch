diff -u a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -294,7 +294,7 @@
   end
 
   // The newest entry loads with each write, and the older one takes it while it is valid.
-  assign newest_load = sram_write_enable;
+  assign newest_load = modify_update;
   assign older_load = newest_valid;
 
   clock_gate u_newest_clock_gate (
