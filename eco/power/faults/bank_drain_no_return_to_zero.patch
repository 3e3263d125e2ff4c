diff -u a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -300,7 +300,7 @@
   // drain_data is zero whenever drain_valid is low. Both fall at the edge after a drain word,
   // which is always clocked because the word's own clear keeps the history valid. The data
   // gate also opens in reset, which drain_data needs to start at zero.
-  assign drain_load = ~reset_n | modify_drain_valid | drain_valid;
+  assign drain_load = ~reset_n | modify_drain_valid;
 
   clock_gate u_drain_clock_gate (
     .clk       (gated_clk),
