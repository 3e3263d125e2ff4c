diff -ru a/eco/power/checks/top_checks.sv b/eco/power/checks/top_checks.sv
--- a/eco/power/checks/top_checks.sv	2026-12-24 02:08:40.966092507 +0000
+++ b/eco/power/checks/top_checks.sv	2026-12-24 02:09:06.808352348 +0000
@@ -12,7 +12,7 @@
 
   // A process copies the clock, because edges of a package variable that a continuous
   // assignment drives do not wake processes in Verilator
-  always @(clk) power_checks_pkg::reference_clock = clk;
+  assign power_checks_pkg::reference_clock = clk;
 
   // START
   // Checking starts once rst_n has been low at six edges in a row. That resets every register
