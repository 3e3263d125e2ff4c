diff -u a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -215,7 +215,7 @@
   // Capture register
   // Port 1 gives a new word only after a read, and the word is used only in the modify stage
   // that follows it.
-  assign capture_load = fetch_valid;
+  assign capture_load = modify_valid;
 
   clock_gate u_capture_clock_gate (
     .clk       (gated_clk),
