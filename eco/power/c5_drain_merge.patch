diff -ruN a/rtl/bank_return_bus.sv b/rtl/bank_return_bus.sv
--- a/rtl/bank_return_bus.sv
+++ b/rtl/bank_return_bus.sv
@@ -4,6 +4,7 @@
 (
   input  logic                     clk,
   input  logic [SLICES-1:0]        column_rst_n,   // second reset stage per column
+  input  logic                     scan_en,
 
   // BANK ENGINES
   input  logic [BANKS-1:0]         drain_valid,
@@ -27,6 +28,8 @@
   logic [SLICES-1:0]       upstream_valid;
   logic [SLICES-1:0][31:0] upstream_data;
   logic [SLICES-1:0]       upstream_cleared;
+  logic [SLICES-1:0]       merge_load;
+  logic [SLICES-1:0]       merge_clk;
 
   // RESET STAGE
   always_ff @(posedge clk) begin
@@ -55,8 +58,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int p = 0; p < SLICES; p++) begin
+  // A column's word loads only when a valid word enters it, so merge_data holds its last word
+  // while merge_valid is low. The drain sequencer reads arrival_data only with arrival_valid.
+  for (genvar p = 0; p < SLICES; p++) begin : g_column
+    assign merge_load[p] = drain_valid[2*p] | drain_valid[2*p+1] | upstream_valid[p];
+
+    clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (merge_load[p]),
+      .scan_en   (scan_en),
+      .gated_clk (merge_clk[p])
+    );
+
+    always_ff @(posedge merge_clk[p]) begin
       if (drain_valid[2*p]) begin
         merge_data[p] <= drain_data[2*p];
       end else if (drain_valid[2*p+1]) begin
diff -ruN a/rtl/tdc_readout.sv b/rtl/tdc_readout.sv
--- a/rtl/tdc_readout.sv
+++ b/rtl/tdc_readout.sv
@@ -271,6 +271,7 @@
   bank_return_bus u_bank_return_bus (
     .clk           (clk),
     .column_rst_n  (column_rst_n),
+    .scan_en       (scan_en),
     .drain_valid   (drain_valid),
     .drain_data    (drain_data),
     .clear_done    (clear_done),
