diff -ruN a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -61,6 +61,8 @@
   logic                          modify_from_newest;
   logic                          modify_from_older;
   logic [BANK_DATA_WIDTH-1:0]    capture_word;
+  logic                          capture_load;
+  logic                          capture_clk;
   logic                          modify_update;
   logic                          modify_drain_valid;
 
@@ -76,6 +78,12 @@
   logic [BANK_DATA_WIDTH-1:0]    newest_word;
   logic                          older_valid;
   logic [BANK_DATA_WIDTH-1:0]    older_word;
+  logic                          newest_load;
+  logic                          newest_clk;
+  logic                          older_load;
+  logic                          older_clk;
+  logic                          drain_load;
+  logic                          drain_clk;
 
   logic                          clear_active;
   logic [BANK_ADDRESS_WIDTH-1:0] clear_address;
@@ -203,6 +211,21 @@
     modify_address <= fetch_address;
     modify_from_newest <= newest_match;
     modify_from_older <= older_match;
+  end
+
+  // Capture register
+  // Port 1 gives a new word only after a read, and the word is used only in the modify stage
+  // that follows it.
+  assign capture_load = fetch_valid;
+
+  clock_gate u_capture_clock_gate (
+    .clk       (gated_clk),
+    .enable    (capture_load),
+    .scan_en   (scan_en),
+    .gated_clk (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
     capture_word <= sram_read_data;
   end
 
@@ -248,21 +271,58 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
+  // Each entry is read only while its valid bit is set, so it loads only when that bit does.
+  assign newest_load = sram_write_enable;
+  assign older_load = newest_valid;
+
+  clock_gate u_newest_clock_gate (
+    .clk       (gated_clk),
+    .enable    (newest_load),
+    .scan_en   (scan_en),
+    .gated_clk (newest_clk)
+  );
+
+  clock_gate u_older_clock_gate (
+    .clk       (gated_clk),
+    .enable    (older_load),
+    .scan_en   (scan_en),
+    .gated_clk (older_clk)
+  );
+
+  always_ff @(posedge newest_clk) begin
     newest_address <= sram_write_address;
     newest_word <= sram_write_data;
+  end
+
+  always_ff @(posedge older_clk) begin
     older_word <= newest_word;
   end
 
   // DRAIN OUTPUT
   // drain_data is zero whenever drain_valid is low. Both fall at the edge after a drain word,
-  // which is always clocked because the word's own clear keeps the history valid.
+  // which is always clocked because the word's own clear keeps the history valid. The data
+  // gate also opens in reset, which drain_data needs to start at zero.
+  assign drain_load = ~reset_n | modify_drain_valid | drain_valid;
+
+  clock_gate u_drain_clock_gate (
+    .clk       (gated_clk),
+    .enable    (drain_load),
+    .scan_en   (scan_en),
+    .gated_clk (drain_clk)
+  );
+
   always_ff @(posedge gated_clk) begin
     if (!reset_n) begin
       drain_valid <= 1'b0;
-      drain_data <= '0;
     end else begin
       drain_valid <= modify_drain_valid;
+    end
+  end
+
+  always_ff @(posedge drain_clk) begin
+    if (!reset_n) begin
+      drain_data <= '0;
+    end else begin
       drain_data <= modify_drain_valid ? source_word : '0;
     end
   end
