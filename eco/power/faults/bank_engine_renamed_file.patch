diff -ruN a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,387 +0,0 @@
-// Histogram bank engine with read-modify-write forwarding, drain reads and reset clear.
-module bank_engine
-  import tdc_pkg::*;
-(
-  input  logic        clk,
-  input  logic        rst_n,          // second reset stage of the top
-  input  logic        scan_en,
-  input  logic        upd_valid,
-  input  logic        upd_frame,
-  input  logic [1:0]  upd_macropixel,
-  input  logic [6:0]  upd_bin,
-  output logic        clear_done,
-  input  logic        drain_request,
-  input  logic        drain_frame,
-  input  logic        turn_in,
-  output logic        turn_out,
-  output logic        drain_valid,
-  output logic [31:0] drain_data
-);
-
-  /* verilator lint_off PROCASSINIT */
-  bit [2:0] reset_edges = 3'd0;  // assertions only
-  /* verilator lint_on PROCASSINIT */
-
-  localparam int COUNT_WIDTH = BANK_DATA_WIDTH / 2;
-  localparam int PENDING_LIMIT = 16;
-
-  logic                          reset_n;
-  logic                          gated_clk;
-  logic                          gate_enable;
-
-  logic                          input_valid;
-  logic [BANK_ADDRESS_WIDTH-1:0] input_address;
-  logic                          input_half;
-  logic                          input_clk;
-
-  logic [4:0]                    pending;
-  logic                          turn_held;
-  logic [7:0]                    word_count;
-  logic                          count_load;
-  logic                          count_clk;
-  logic                          drain_issue;
-  logic                          final_issue;
-  logic                          final_read;
-
-  logic                          sram_read_enable;
-  logic [BANK_ADDRESS_WIDTH-1:0] sram_read_address;
-  logic [BANK_DATA_WIDTH-1:0]    sram_read_data;
-  logic                          sram_write_enable;
-  logic [BANK_ADDRESS_WIDTH-1:0] sram_write_address;
-  logic [BANK_DATA_WIDTH-1:0]    sram_write_data;
-
-  logic                          fetch_valid;   // read registered by port 1
-  logic                          fetch_drain;
-  logic                          fetch_half;
-  logic [BANK_ADDRESS_WIDTH-1:0] fetch_address;
-  logic                          newest_match;
-  logic                          older_match;
-
-  logic                          modify_valid;  // read data in the capture register
-  logic                          modify_drain;
-  logic                          modify_half;
-  logic [BANK_ADDRESS_WIDTH-1:0] modify_address;
-  logic                          modify_from_newest;
-  logic                          modify_from_older;
-  logic [BANK_DATA_WIDTH-1:0]    capture_word;
-  logic                          capture_load;
-  logic                          capture_clk;
-  logic                          modify_update;
-  logic                          modify_drain_valid;
-
-  logic [BANK_DATA_WIDTH-1:0]    source_word;
-  logic [COUNT_WIDTH-1:0]        low_count;
-  logic [COUNT_WIDTH-1:0]        high_count;
-  logic                          low_step;
-  logic                          high_step;
-  logic [BANK_DATA_WIDTH-1:0]    updated_word;
-
-  logic                          newest_valid;
-  logic [BANK_ADDRESS_WIDTH-1:0] newest_address;
-  logic [BANK_DATA_WIDTH-1:0]    newest_word;
-  logic [BANK_DATA_WIDTH-1:0]    older_word;
-  logic                          newest_load;
-  logic                          newest_clk;
-  logic                          older_load;
-  logic                          older_clk;
-  logic                          drain_load;
-  logic                          drain_clk;
-
-  logic                          clear_active;
-  logic [BANK_ADDRESS_WIDTH-1:0] clear_address;
-  logic                          clear_write;
-
-  // RESET STAGE
-  always_ff @(posedge clk) begin
-    reset_n <= rst_n;
-  end
-
-  // INPUT REGISTER
-  // The input register, drain counters and turn run on the free clock or on gates of their
-  // own on it, because updates and requests can arrive while the bank's gate is closed.
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      input_valid <= 1'b0;
-    end else begin
-      input_valid <= upd_valid;
-    end
-  end
-
-  // Address and half are read only with input_valid, so they load only with an update.
-  clock_gate u_input_clock_gate (
-    .clk       (clk),
-    .enable    (upd_valid),
-    .scan_en   (scan_en),
-    .gated_clk (input_clk)
-  );
-
-  always_ff @(posedge input_clk) begin
-    input_address <= {upd_frame, upd_macropixel, upd_bin[6:1]};
-    input_half <= upd_bin[0];
-  end
-
-  // DRAIN REQUESTS AND TURN
-  assign drain_issue = turn_held & (pending != 5'd0) & ~input_valid;
-  assign final_issue = drain_issue & (&word_count);
-
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      pending <= 5'd0;
-      turn_held <= 1'b0;
-      final_read <= 1'b0;
-      turn_out <= 1'b0;
-    end else begin
-      pending <= pending + {4'd0, drain_request} - {4'd0, drain_issue};
-
-      if (turn_in) begin
-        turn_held <= 1'b1;
-      end else if (final_issue) begin
-        turn_held <= 1'b0;
-      end
-
-      final_read <= final_issue;
-      turn_out <= final_read;
-    end
-  end
-
-  // Word count
-  assign count_load = ~reset_n | drain_issue;
-
-  clock_gate u_count_clock_gate (
-    .clk       (clk),
-    .enable    (count_load),
-    .scan_en   (scan_en),
-    .gated_clk (count_clk)
-  );
-
-  always_ff @(posedge count_clk) begin
-    if (!reset_n) begin
-      word_count <= 8'd0;
-    end else begin
-      word_count <= word_count + 8'd1;
-    end
-  end
-
-  // CLOCK GATE
-  // Reset opens the gate because the gated flops are reset synchronously.
-  assign gate_enable = ~reset_n
-                     | clear_active
-                     | input_valid
-                     | drain_issue
-                     | fetch_valid
-                     | modify_valid
-                     | newest_valid;
-
-  clock_gate u_clock_gate (
-    .clk       (clk),
-    .enable    (gate_enable),
-    .scan_en   (scan_en),
-    .gated_clk (gated_clk)
-  );
-
-  // PORT 1 READ
-  // Update before drain
-  assign sram_read_enable = input_valid | drain_issue;
-  assign sram_read_address = input_valid ? input_address : {drain_frame, word_count};
-
-  // MEMORY
-  sram_512x32 u_sram (
-    .clk           (gated_clk),
-    .reset_n       (reset_n),
-    .scan_en       (scan_en),
-    .write_enable  (sram_write_enable),
-    .write_address (sram_write_address),
-    .write_data    (sram_write_data),
-    .read_enable   (sram_read_enable),
-    .read_address  (sram_read_address),
-    .read_data     (sram_read_data)
-  );
-
-  // FETCH STAGE
-  always_ff @(posedge gated_clk) begin
-    if (!reset_n) begin
-      fetch_valid <= 1'b0;
-    end else begin
-      fetch_valid <= sram_read_enable;
-    end
-  end
-
-  always_ff @(posedge gated_clk) begin
-    fetch_drain <= ~input_valid;
-    fetch_half <= input_half;
-    fetch_address <= sram_read_address;
-  end
-
-  // Forwarding compare
-  // Compare a cycle early against the write now on port 0 and the newest entry, which become
-  // the newest and older entries at the next edge. This keeps the compare out of the
-  // increment path.
-  assign newest_match = sram_write_enable & (sram_write_address == fetch_address);
-  assign older_match = newest_valid & (newest_address == fetch_address);
-
-  // MODIFY STAGE
-  always_ff @(posedge gated_clk) begin
-    if (!reset_n) begin
-      modify_valid <= 1'b0;
-    end else begin
-      modify_valid <= fetch_valid;
-    end
-  end
-
-  always_ff @(posedge gated_clk) begin
-    modify_drain <= fetch_drain;
-    modify_half <= fetch_half;
-    modify_address <= fetch_address;
-    modify_from_newest <= newest_match;
-    modify_from_older <= older_match;
-  end
-
-  // Capture register
-  // Port 1 gives a new word only after a read, and the word is used only in the modify stage
-  // that follows it.
-  assign capture_load = fetch_valid;
-
-  clock_gate u_capture_clock_gate (
-    .clk       (gated_clk),
-    .enable    (capture_load),
-    .scan_en   (scan_en),
-    .gated_clk (capture_clk)
-  );
-
-  always_ff @(posedge capture_clk) begin
-    capture_word <= sram_read_data;
-  end
-
-  assign modify_update = modify_valid & ~modify_drain;
-  assign modify_drain_valid = modify_valid & modify_drain;
-
-  // Word source, newer entry first
-  always_comb begin
-    if (modify_from_newest) begin
-      source_word = newest_word;
-    end else if (modify_from_older) begin
-      source_word = older_word;
-    end else begin
-      source_word = capture_word;
-    end
-  end
-
-  // Saturating increment
-  assign low_count = source_word[COUNT_WIDTH-1:0];
-  assign high_count = source_word[BANK_DATA_WIDTH-1:COUNT_WIDTH];
-  assign low_step = modify_update & ~modify_half & ~(&low_count);
-  assign high_step = modify_update & modify_half & ~(&high_count);
-  assign updated_word = {high_count + {{(COUNT_WIDTH-1){1'b0}}, high_step},
-                         low_count + {{(COUNT_WIDTH-1){1'b0}}, low_step}};
-
-  // PORT 0 WRITE
-  // No arbitration is needed. A drain read clears its word in the write slot its own read
-  // left free, and no update or drain runs during the clear.
-  assign clear_write = clear_active & reset_n;
-  assign sram_write_enable = clear_write | modify_valid;
-  assign sram_write_address = clear_active ? clear_address : modify_address;
-  assign sram_write_data = modify_update ? updated_word : '0;
-
-  // WRITE HISTORY
-  // The older entry has no valid bit, because it is selected only through modify_from_older,
-  // which is set at the edge at which the entry loads.
-  always_ff @(posedge gated_clk) begin
-    if (!reset_n) begin
-      newest_valid <= 1'b0;
-    end else begin
-      newest_valid <= sram_write_enable;
-    end
-  end
-
-  // The newest entry loads with each write, and the older one takes it while it is valid.
-  assign newest_load = sram_write_enable;
-  assign older_load = newest_valid;
-
-  clock_gate u_newest_clock_gate (
-    .clk       (gated_clk),
-    .enable    (newest_load),
-    .scan_en   (scan_en),
-    .gated_clk (newest_clk)
-  );
-
-  clock_gate u_older_clock_gate (
-    .clk       (gated_clk),
-    .enable    (older_load),
-    .scan_en   (scan_en),
-    .gated_clk (older_clk)
-  );
-
-  always_ff @(posedge newest_clk) begin
-    newest_address <= sram_write_address;
-    newest_word <= sram_write_data;
-  end
-
-  always_ff @(posedge older_clk) begin
-    older_word <= newest_word;
-  end
-
-  // DRAIN OUTPUT
-  // drain_data is zero whenever drain_valid is low. Both fall at the edge after a drain word,
-  // which is always clocked because the word's own clear keeps the history valid. The data
-  // gate also opens in reset, which drain_data needs to start at zero.
-  assign drain_load = ~reset_n | modify_drain_valid | drain_valid;
-
-  clock_gate u_drain_clock_gate (
-    .clk       (gated_clk),
-    .enable    (drain_load),
-    .scan_en   (scan_en),
-    .gated_clk (drain_clk)
-  );
-
-  always_ff @(posedge gated_clk) begin
-    if (!reset_n) begin
-      drain_valid <= 1'b0;
-    end else begin
-      drain_valid <= modify_drain_valid;
-    end
-  end
-
-  always_ff @(posedge drain_clk) begin
-    if (!reset_n) begin
-      drain_data <= '0;
-    end else begin
-      drain_data <= modify_drain_valid ? source_word : '0;
-    end
-  end
-
-  // RESET CLEAR
-  always_ff @(posedge gated_clk) begin
-    if (!reset_n) begin
-      clear_active <= 1'b1;
-      clear_address <= '0;
-      clear_done <= 1'b0;
-    end else if (clear_active) begin
-      clear_address <= clear_address + 1'b1;
-      if (&clear_address) begin
-        clear_active <= 1'b0;
-        clear_done <= 1'b1;
-      end
-    end
-  end
-
-  // ASSERTIONS
-  always @(posedge clk) begin
-    if (reset_n) begin
-      assert (reset_edges != 3'd4 || pending <= 5'(PENDING_LIMIT));
-      assert (reset_edges != 3'd4 || !(drain_request && !drain_issue && pending == 5'(PENDING_LIMIT)));
-      assert (reset_edges != 3'd4 || !(drain_issue && !turn_held));
-      assert (reset_edges != 3'd4 || !(turn_in && turn_held));
-      assert (reset_edges != 3'd4 || !(clear_write && modify_valid));
-    end
-  end
-
-  // CHECKS
-  // The assertions start once reset has been seen for four edges in a row, because gate-level
-  // runs begin from random states, the reset registers included
-  always @(posedge clk) begin
-    if (reset_edges != 3'd4) begin
-      reset_edges <= (!reset_n) ? reset_edges + 3'd1 : 3'd0;
-    end
-  end
-
-endmodule
diff -ruN a/rtl/bank_unit.sv b/rtl/bank_unit.sv
--- a/rtl/bank_unit.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/bank_unit.sv
@@ -0,0 +1,387 @@
+// Histogram bank engine with read-modify-write forwarding, drain reads and reset clear.
+module bank_unit
+  import tdc_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,          // second reset stage of the top
+  input  logic        scan_en,
+  input  logic        upd_valid,
+  input  logic        upd_frame,
+  input  logic [1:0]  upd_macropixel,
+  input  logic [6:0]  upd_bin,
+  output logic        clear_done,
+  input  logic        drain_request,
+  input  logic        drain_frame,
+  input  logic        turn_in,
+  output logic        turn_out,
+  output logic        drain_valid,
+  output logic [31:0] drain_data
+);
+
+  /* verilator lint_off PROCASSINIT */
+  bit [2:0] reset_edges = 3'd0;  // assertions only
+  /* verilator lint_on PROCASSINIT */
+
+  localparam int COUNT_WIDTH = BANK_DATA_WIDTH / 2;
+  localparam int PENDING_LIMIT = 16;
+
+  logic                          reset_n;
+  logic                          gated_clk;
+  logic                          gate_enable;
+
+  logic                          input_valid;
+  logic [BANK_ADDRESS_WIDTH-1:0] input_address;
+  logic                          input_half;
+  logic                          input_clk;
+
+  logic [4:0]                    pending;
+  logic                          turn_held;
+  logic [7:0]                    word_count;
+  logic                          count_load;
+  logic                          count_clk;
+  logic                          drain_issue;
+  logic                          final_issue;
+  logic                          final_read;
+
+  logic                          sram_read_enable;
+  logic [BANK_ADDRESS_WIDTH-1:0] sram_read_address;
+  logic [BANK_DATA_WIDTH-1:0]    sram_read_data;
+  logic                          sram_write_enable;
+  logic [BANK_ADDRESS_WIDTH-1:0] sram_write_address;
+  logic [BANK_DATA_WIDTH-1:0]    sram_write_data;
+
+  logic                          fetch_valid;   // read registered by port 1
+  logic                          fetch_drain;
+  logic                          fetch_half;
+  logic [BANK_ADDRESS_WIDTH-1:0] fetch_address;
+  logic                          newest_match;
+  logic                          older_match;
+
+  logic                          modify_valid;  // read data in the capture register
+  logic                          modify_drain;
+  logic                          modify_half;
+  logic [BANK_ADDRESS_WIDTH-1:0] modify_address;
+  logic                          modify_from_newest;
+  logic                          modify_from_older;
+  logic [BANK_DATA_WIDTH-1:0]    capture_word;
+  logic                          capture_load;
+  logic                          capture_clk;
+  logic                          modify_update;
+  logic                          modify_drain_valid;
+
+  logic [BANK_DATA_WIDTH-1:0]    source_word;
+  logic [COUNT_WIDTH-1:0]        low_count;
+  logic [COUNT_WIDTH-1:0]        high_count;
+  logic                          low_step;
+  logic                          high_step;
+  logic [BANK_DATA_WIDTH-1:0]    updated_word;
+
+  logic                          newest_valid;
+  logic [BANK_ADDRESS_WIDTH-1:0] newest_address;
+  logic [BANK_DATA_WIDTH-1:0]    newest_word;
+  logic [BANK_DATA_WIDTH-1:0]    older_word;
+  logic                          newest_load;
+  logic                          newest_clk;
+  logic                          older_load;
+  logic                          older_clk;
+  logic                          drain_load;
+  logic                          drain_clk;
+
+  logic                          clear_active;
+  logic [BANK_ADDRESS_WIDTH-1:0] clear_address;
+  logic                          clear_write;
+
+  // RESET STAGE
+  always_ff @(posedge clk) begin
+    reset_n <= rst_n;
+  end
+
+  // INPUT REGISTER
+  // The input register, drain counters and turn run on the free clock or on gates of their
+  // own on it, because updates and requests can arrive while the bank's gate is closed.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      input_valid <= 1'b0;
+    end else begin
+      input_valid <= upd_valid;
+    end
+  end
+
+  // Address and half are read only with input_valid, so they load only with an update.
+  clock_gate u_input_clock_gate (
+    .clk       (clk),
+    .enable    (upd_valid),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
+    input_address <= {upd_frame, upd_macropixel, upd_bin[6:1]};
+    input_half <= upd_bin[0];
+  end
+
+  // DRAIN REQUESTS AND TURN
+  assign drain_issue = turn_held & (pending != 5'd0) & ~input_valid;
+  assign final_issue = drain_issue & (&word_count);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      pending <= 5'd0;
+      turn_held <= 1'b0;
+      final_read <= 1'b0;
+      turn_out <= 1'b0;
+    end else begin
+      pending <= pending + {4'd0, drain_request} - {4'd0, drain_issue};
+
+      if (turn_in) begin
+        turn_held <= 1'b1;
+      end else if (final_issue) begin
+        turn_held <= 1'b0;
+      end
+
+      final_read <= final_issue;
+      turn_out <= final_read;
+    end
+  end
+
+  // Word count
+  assign count_load = ~reset_n | drain_issue;
+
+  clock_gate u_count_clock_gate (
+    .clk       (clk),
+    .enable    (count_load),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!reset_n) begin
+      word_count <= 8'd0;
+    end else begin
+      word_count <= word_count + 8'd1;
+    end
+  end
+
+  // CLOCK GATE
+  // Reset opens the gate because the gated flops are reset synchronously.
+  assign gate_enable = ~reset_n
+                     | clear_active
+                     | input_valid
+                     | drain_issue
+                     | fetch_valid
+                     | modify_valid
+                     | newest_valid;
+
+  clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (gate_enable),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
+
+  // PORT 1 READ
+  // Update before drain
+  assign sram_read_enable = input_valid | drain_issue;
+  assign sram_read_address = input_valid ? input_address : {drain_frame, word_count};
+
+  // MEMORY
+  sram_512x32 u_sram (
+    .clk           (gated_clk),
+    .reset_n       (reset_n),
+    .scan_en       (scan_en),
+    .write_enable  (sram_write_enable),
+    .write_address (sram_write_address),
+    .write_data    (sram_write_data),
+    .read_enable   (sram_read_enable),
+    .read_address  (sram_read_address),
+    .read_data     (sram_read_data)
+  );
+
+  // FETCH STAGE
+  always_ff @(posedge gated_clk) begin
+    if (!reset_n) begin
+      fetch_valid <= 1'b0;
+    end else begin
+      fetch_valid <= sram_read_enable;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    fetch_drain <= ~input_valid;
+    fetch_half <= input_half;
+    fetch_address <= sram_read_address;
+  end
+
+  // Forwarding compare
+  // Compare a cycle early against the write now on port 0 and the newest entry, which become
+  // the newest and older entries at the next edge. This keeps the compare out of the
+  // increment path.
+  assign newest_match = sram_write_enable & (sram_write_address == fetch_address);
+  assign older_match = newest_valid & (newest_address == fetch_address);
+
+  // MODIFY STAGE
+  always_ff @(posedge gated_clk) begin
+    if (!reset_n) begin
+      modify_valid <= 1'b0;
+    end else begin
+      modify_valid <= fetch_valid;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    modify_drain <= fetch_drain;
+    modify_half <= fetch_half;
+    modify_address <= fetch_address;
+    modify_from_newest <= newest_match;
+    modify_from_older <= older_match;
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
+    capture_word <= sram_read_data;
+  end
+
+  assign modify_update = modify_valid & ~modify_drain;
+  assign modify_drain_valid = modify_valid & modify_drain;
+
+  // Word source, newer entry first
+  always_comb begin
+    if (modify_from_newest) begin
+      source_word = newest_word;
+    end else if (modify_from_older) begin
+      source_word = older_word;
+    end else begin
+      source_word = capture_word;
+    end
+  end
+
+  // Saturating increment
+  assign low_count = source_word[COUNT_WIDTH-1:0];
+  assign high_count = source_word[BANK_DATA_WIDTH-1:COUNT_WIDTH];
+  assign low_step = modify_update & ~modify_half & ~(&low_count);
+  assign high_step = modify_update & modify_half & ~(&high_count);
+  assign updated_word = {high_count + {{(COUNT_WIDTH-1){1'b0}}, high_step},
+                         low_count + {{(COUNT_WIDTH-1){1'b0}}, low_step}};
+
+  // PORT 0 WRITE
+  // No arbitration is needed. A drain read clears its word in the write slot its own read
+  // left free, and no update or drain runs during the clear.
+  assign clear_write = clear_active & reset_n;
+  assign sram_write_enable = clear_write | modify_valid;
+  assign sram_write_address = clear_active ? clear_address : modify_address;
+  assign sram_write_data = modify_update ? updated_word : '0;
+
+  // WRITE HISTORY
+  // The older entry has no valid bit, because it is selected only through modify_from_older,
+  // which is set at the edge at which the entry loads.
+  always_ff @(posedge gated_clk) begin
+    if (!reset_n) begin
+      newest_valid <= 1'b0;
+    end else begin
+      newest_valid <= sram_write_enable;
+    end
+  end
+
+  // The newest entry loads with each write, and the older one takes it while it is valid.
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
+    newest_address <= sram_write_address;
+    newest_word <= sram_write_data;
+  end
+
+  always_ff @(posedge older_clk) begin
+    older_word <= newest_word;
+  end
+
+  // DRAIN OUTPUT
+  // drain_data is zero whenever drain_valid is low. Both fall at the edge after a drain word,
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
+  always_ff @(posedge gated_clk) begin
+    if (!reset_n) begin
+      drain_valid <= 1'b0;
+    end else begin
+      drain_valid <= modify_drain_valid;
+    end
+  end
+
+  always_ff @(posedge drain_clk) begin
+    if (!reset_n) begin
+      drain_data <= '0;
+    end else begin
+      drain_data <= modify_drain_valid ? source_word : '0;
+    end
+  end
+
+  // RESET CLEAR
+  always_ff @(posedge gated_clk) begin
+    if (!reset_n) begin
+      clear_active <= 1'b1;
+      clear_address <= '0;
+      clear_done <= 1'b0;
+    end else if (clear_active) begin
+      clear_address <= clear_address + 1'b1;
+      if (&clear_address) begin
+        clear_active <= 1'b0;
+        clear_done <= 1'b1;
+      end
+    end
+  end
+
+  // ASSERTIONS
+  always @(posedge clk) begin
+    if (reset_n) begin
+      assert (reset_edges != 3'd4 || pending <= 5'(PENDING_LIMIT));
+      assert (reset_edges != 3'd4 || !(drain_request && !drain_issue && pending == 5'(PENDING_LIMIT)));
+      assert (reset_edges != 3'd4 || !(drain_issue && !turn_held));
+      assert (reset_edges != 3'd4 || !(turn_in && turn_held));
+      assert (reset_edges != 3'd4 || !(clear_write && modify_valid));
+    end
+  end
+
+  // CHECKS
+  // The assertions start once reset has been seen for four edges in a row, because gate-level
+  // runs begin from random states, the reset registers included
+  always @(posedge clk) begin
+    if (reset_edges != 3'd4) begin
+      reset_edges <= (!reset_n) ? reset_edges + 3'd1 : 3'd0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tdc_readout.sv b/rtl/tdc_readout.sv
--- a/rtl/tdc_readout.sv
+++ b/rtl/tdc_readout.sv
@@ -428,7 +428,7 @@
   assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;
 
   // BANK ENGINES
-  bank_engine u_bank0 (
+  bank_unit u_bank0 (
     .clk            (clk),
     .rst_n          (column_rst_n[0]),
     .scan_en        (scan_en),
@@ -445,7 +445,7 @@
     .drain_data     (drain_data[0])
   );
 
-  bank_engine u_bank1 (
+  bank_unit u_bank1 (
     .clk            (clk),
     .rst_n          (column_rst_n[0]),
     .scan_en        (scan_en),
@@ -462,7 +462,7 @@
     .drain_data     (drain_data[1])
   );
 
-  bank_engine u_bank2 (
+  bank_unit u_bank2 (
     .clk            (clk),
     .rst_n          (column_rst_n[1]),
     .scan_en        (scan_en),
@@ -479,7 +479,7 @@
     .drain_data     (drain_data[2])
   );
 
-  bank_engine u_bank3 (
+  bank_unit u_bank3 (
     .clk            (clk),
     .rst_n          (column_rst_n[1]),
     .scan_en        (scan_en),
@@ -496,7 +496,7 @@
     .drain_data     (drain_data[3])
   );
 
-  bank_engine u_bank4 (
+  bank_unit u_bank4 (
     .clk            (clk),
     .rst_n          (column_rst_n[2]),
     .scan_en        (scan_en),
@@ -513,7 +513,7 @@
     .drain_data     (drain_data[4])
   );
 
-  bank_engine u_bank5 (
+  bank_unit u_bank5 (
     .clk            (clk),
     .rst_n          (column_rst_n[2]),
     .scan_en        (scan_en),
@@ -530,7 +530,7 @@
     .drain_data     (drain_data[5])
   );
 
-  bank_engine u_bank6 (
+  bank_unit u_bank6 (
     .clk            (clk),
     .rst_n          (column_rst_n[3]),
     .scan_en        (scan_en),
@@ -549,7 +549,7 @@
 
   // The last bank passes its turn to no one.
   /* verilator lint_off PINCONNECTEMPTY */
-  bank_engine u_bank7 (
+  bank_unit u_bank7 (
     .clk            (clk),
     .rst_n          (column_rst_n[3]),
     .scan_en        (scan_en),
