diff -ru a/rtl/control_pipeline.sv b/rtl/control_pipeline.sv
--- a/rtl/control_pipeline.sv	2026-12-24 00:15:47.757915191 +0000
+++ b/rtl/control_pipeline.sv	2026-12-24 01:13:33.961668515 +0000
@@ -103,7 +103,11 @@
 
   (* keep *)
   always_ff @(posedge clk) begin
-    bus1 <= bus2;
+    bus1.events <= bus2.events;
+    if (|bus2_write[1:0]) begin
+      bus1.address <= bus2.address;
+      bus1.data <= bus2.data;
+    end
     bus1_write <= bus2_write[1:0];
     bus1_read <= bus2_read[1:0];
     if (!reset_n[1]) begin
