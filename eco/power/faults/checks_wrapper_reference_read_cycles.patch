diff -u a/eco/power/checks/sram_checks.sv b/eco/power/checks/sram_checks.sv
--- a/eco/power/checks/sram_checks.sv
+++ b/eco/power/checks/sram_checks.sv
@@ -117,7 +117,7 @@
 // WRAPPER
 // RTL only, against the bank's gated clock
 bind sram_512x32 sram_clock_check #(.AT_WRAPPER(1'b1)) u_clock_check (
-  .reference       (clk),
+  .reference       (clk & read_enable),
   .reset_n         (reset_n),
   .clk0            (u_macro.clk0),
   .csb0            (u_macro.csb0),
