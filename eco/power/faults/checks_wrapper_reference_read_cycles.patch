diff -ru a/eco/power/checks/sram_checks.sv b/eco/power/checks/sram_checks.sv
--- a/eco/power/checks/sram_checks.sv	2026-12-24 02:08:40.732261809 +0000
+++ b/eco/power/checks/sram_checks.sv	2026-12-24 02:09:06.523612432 +0000
@@ -83,7 +83,7 @@
 // WRAPPER
 // RTL only, against the bank's gated clock
 bind sram_512x32 sram_clock_check #(.AT_WRAPPER(1'b1)) u_clock_check (
-  .reference       (clk),
+  .reference       (clk & read_enable),
   .clk0            (u_macro.clk0),
   .csb0            (u_macro.csb0),
   .addr0           (u_macro.addr0),
