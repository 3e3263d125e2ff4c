diff -ruN a/rtl/response_queue.sv b/rtl/response_queue.sv
--- a/rtl/response_queue.sv
+++ b/rtl/response_queue.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,              // second reset stage
+  input  logic        scan_en,
 
   // READ EXECUTION
   input  logic        read_execute,
@@ -33,6 +34,11 @@
   logic                                 reset_n;
   logic [RESPONSE_QUEUE_DEPTH-1:0][11:0] entry_address;
   logic [RESPONSE_QUEUE_DEPTH-1:0][15:0] entry_value;
+  logic [RESPONSE_QUEUE_DEPTH-1:0]      address_load;
+  logic [RESPONSE_QUEUE_DEPTH-1:0]      fill_load;
+  logic [RESPONSE_QUEUE_DEPTH-1:0]      value_load;
+  logic [RESPONSE_QUEUE_DEPTH-1:0]      address_clk;
+  logic [RESPONSE_QUEUE_DEPTH-1:0]      value_clk;
   logic [1:0]                           allocate_pointer;
   logic [2:0]                           fill_pointer;
   logic [2:0]                           take_pointer;
@@ -94,14 +100,38 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (read_execute) begin
-      entry_address[allocate_pointer] <= read_address;
-      entry_value[allocate_pointer] <= read_value;
+  // An entry's address is written when its read executes, and its value then and again
+  // when a slice response fills it. Each has a clock gate open only in those cycles.
+  for (genvar i = 0; i < RESPONSE_QUEUE_DEPTH; i++) begin : g_entry
+    assign address_load[i] = read_execute & (allocate_pointer == 2'(i));
+    assign fill_load[i] = return_valid & (fill_pointer[1:0] == 2'(i));
+    assign value_load[i] = address_load[i] | fill_load[i];
+
+    clock_gate u_address_clock_gate (
+      .clk       (clk),
+      .enable    (address_load[i]),
+      .scan_en   (scan_en),
+      .gated_clk (address_clk[i])
+    );
+
+    clock_gate u_value_clock_gate (
+      .clk       (clk),
+      .enable    (value_load[i]),
+      .scan_en   (scan_en),
+      .gated_clk (value_clk[i])
+    );
+
+    always_ff @(posedge address_clk[i]) begin
+      entry_address[i] <= read_address;
     end
 
-    if (return_valid) begin
-      entry_value[fill_pointer[1:0]] <= return_data;
+    // Fill ahead of execution
+    always_ff @(posedge value_clk[i]) begin
+      if (fill_load[i]) begin
+        entry_value[i] <= return_data;
+      end else begin
+        entry_value[i] <= read_value;
+      end
     end
   end
 
diff -ruN a/rtl/tdc_readout.sv b/rtl/tdc_readout.sv
--- a/rtl/tdc_readout.sv
+++ b/rtl/tdc_readout.sv
@@ -220,6 +220,7 @@
   response_queue u_response_queue (
     .clk                (clk),
     .rst_n              (east_rst_n),
+    .scan_en            (scan_en),
     .read_execute       (read_execute),
     .read_address       (address),
     .slice_access       (slice_access),
