diff -u a/rtl/control_pipeline.sv b/rtl/control_pipeline.sv
--- a/rtl/control_pipeline.sv
+++ b/rtl/control_pipeline.sv
@@ -103,7 +103,7 @@
   // events, writes and reads stay on the free clock.
   assign bus3_load = (|slice_write) | (|slice_read);
   assign bus2_load = (|bus3_write[2:0]) | (|bus3_read[2:0]);
-  assign bus1_load = (|bus2_write[1:0]) | (|bus2_read[1:0]);
+  assign bus1_load = |bus2_write[1:0];
   assign bus0_load = bus1_write[0] | bus1_read[0];
   assign slice3_stage2_load = bus3_write[3] | bus3_read[3];
   assign slice3_stage3_load = slice3_stage2.write | slice3_stage2.read;
