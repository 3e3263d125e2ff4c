diff -u a/rtl/response_pipeline.sv b/rtl/response_pipeline.sv
--- a/rtl/response_pipeline.sv
+++ b/rtl/response_pipeline.sv
@@ -86,7 +86,7 @@
   assign slice3_stage3_load = slice3_stage2.valid;
   assign merge0_load = slice_response[0].valid;
   assign merge1_load = slice1_stage1.valid | merge0.valid;
-  assign merge2_load = slice2_stage2.valid | merge1.valid;
+  assign merge2_load = merge1.valid;
   assign merge3_load = slice3_stage3.valid | merge2.valid;
 
   clock_gate u_slice1_stage1_clock_gate (
