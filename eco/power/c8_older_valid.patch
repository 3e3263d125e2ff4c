diff -ruN a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -76,7 +76,6 @@
   logic                          newest_valid;
   logic [BANK_ADDRESS_WIDTH-1:0] newest_address;
   logic [BANK_DATA_WIDTH-1:0]    newest_word;
-  logic                          older_valid;
   logic [BANK_DATA_WIDTH-1:0]    older_word;
   logic                          newest_load;
   logic                          newest_clk;
@@ -147,8 +146,7 @@
                      | drain_issue
                      | fetch_valid
                      | modify_valid
-                     | newest_valid
-                     | older_valid;
+                     | newest_valid;
 
   clock_gate u_clock_gate (
     .clk       (clk),
@@ -261,18 +259,17 @@
   assign sram_write_data = modify_update ? updated_word : '0;
 
   // WRITE HISTORY
-  // Valid bits age every gated cycle, and the gate stays open while either is set.
+  // The older entry has no valid bit, because it is selected only through modify_from_older,
+  // which is set at the edge at which the entry loads.
   always_ff @(posedge gated_clk) begin
     if (!reset_n) begin
       newest_valid <= 1'b0;
-      older_valid <= 1'b0;
     end else begin
       newest_valid <= sram_write_enable;
-      older_valid <= newest_valid;
     end
   end
 
-  // Each entry is read only while its valid bit is set, so it loads only when that bit does.
+  // The newest entry loads with each write, and the older one takes it while it is valid.
   assign newest_load = sram_write_enable;
   assign older_load = newest_valid;
 
