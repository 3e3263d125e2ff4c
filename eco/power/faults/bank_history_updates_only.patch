diff -u a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -270,7 +270,7 @@
   end
 
   // Each entry is read only while its valid bit is set, so it loads only when that bit does.
-  assign newest_load = sram_write_enable;
+  assign newest_load = modify_update;
   assign older_load = newest_valid;
 
   clock_gate u_newest_clock_gate (
