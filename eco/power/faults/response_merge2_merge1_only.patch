diff -ru a/rtl/response_pipeline.sv b/rtl/response_pipeline.sv
--- a/rtl/response_pipeline.sv	2026-12-24 00:15:47.758251351 +0000
+++ b/rtl/response_pipeline.sv	2026-12-24 01:13:34.326573898 +0000
@@ -99,7 +99,8 @@
   end
 
   always_ff @(posedge clk) begin
-    merge2 <= slice2_stage2.valid ? slice2_stage2 : merge1;
+    merge2.valid <= slice2_stage2.valid | merge1.valid;
+    if (merge1.valid) merge2.data <= merge1.data;
     if (!reset_n[2]) begin
       merge2.valid <= 1'b0;
     end else begin
