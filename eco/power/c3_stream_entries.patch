diff -ruN a/rtl/stream_buffer.sv b/rtl/stream_buffer.sv
--- a/rtl/stream_buffer.sv
+++ b/rtl/stream_buffer.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,          // second reset stage
+  input  logic        scan_en,
 
   // FROM THE DRAIN SEQUENCER
   input  logic        push,
@@ -25,6 +26,8 @@
 
   logic                                reset_n;
   logic [STREAM_BUFFER_DEPTH-1:0][32:0] entry;
+  logic [STREAM_BUFFER_DEPTH-1:0]      entry_load;
+  logic [STREAM_BUFFER_DEPTH-1:0]      entry_clk;
   logic [POINTER_WIDTH:0]              write_pointer;   // one wrap bit above the index
   logic [POINTER_WIDTH:0]              read_pointer;
 
@@ -53,9 +56,19 @@
   end
 
   // ENTRIES
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entry[write_pointer[POINTER_WIDTH-1:0]] <= {push_last, push_data};
+  // One clock gate per entry, open in the cycle that writes it
+  for (genvar i = 0; i < STREAM_BUFFER_DEPTH; i++) begin : g_entry
+    assign entry_load[i] = push & (write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i));
+
+    clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (entry_load[i]),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk[i])
+    );
+
+    always_ff @(posedge entry_clk[i]) begin
+      entry[i] <= {push_last, push_data};
     end
   end
 
diff -ruN a/rtl/tdc_readout.sv b/rtl/tdc_readout.sv
--- a/rtl/tdc_readout.sv
+++ b/rtl/tdc_readout.sv
@@ -282,6 +282,7 @@
   stream_buffer u_stream_buffer (
     .clk              (clk),
     .rst_n            (east_rst_n),
+    .scan_en          (scan_en),
     .push             (push),
     .push_data        (push_data),
     .push_last        (push_last),
