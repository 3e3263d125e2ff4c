diff -ruN a/rtl/bank_engine.sv b/rtl/bank_engine.sv
--- a/rtl/bank_engine.sv
+++ b/rtl/bank_engine.sv
@@ -32,10 +32,13 @@
   logic                          input_valid;
   logic [BANK_ADDRESS_WIDTH-1:0] input_address;
   logic                          input_half;
+  logic                          input_clk;
 
   logic [4:0]                    pending;
   logic                          turn_held;
   logic [7:0]                    word_count;
+  logic                          count_load;
+  logic                          count_clk;
   logic                          drain_issue;
   logic                          final_issue;
   logic                          final_read;
@@ -94,8 +97,8 @@
   end
 
   // INPUT REGISTER
-  // The input register, drain counters and turn run on the free clock because updates and
-  // requests can arrive while the gate is closed.
+  // The input register, drain counters and turn run on the free clock or on gates of their
+  // own on it, because updates and requests can arrive while the bank's gate is closed.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       input_valid <= 1'b0;
@@ -104,7 +107,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Address and half are read only with input_valid, so they load only with an update.
+  clock_gate u_input_clock_gate (
+    .clk       (clk),
+    .enable    (upd_valid),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
     input_address <= {upd_frame, upd_macropixel, upd_bin[6:1]};
     input_half <= upd_bin[0];
   end
@@ -117,7 +128,6 @@
     if (!reset_n) begin
       pending <= 5'd0;
       turn_held <= 1'b0;
-      word_count <= 8'd0;
       final_read <= 1'b0;
       turn_out <= 1'b0;
     end else begin
@@ -129,15 +139,29 @@
         turn_held <= 1'b0;
       end
 
-      if (drain_issue) begin
-        word_count <= word_count + 8'd1;
-      end
-
       final_read <= final_issue;
       turn_out <= final_read;
     end
   end
 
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
   // CLOCK GATE
   // Reset opens the gate because the gated flops are reset synchronously.
   assign gate_enable = ~reset_n
diff -ruN a/rtl/command_buffer.sv b/rtl/command_buffer.sv
--- a/rtl/command_buffer.sv
+++ b/rtl/command_buffer.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,          // second reset stage
   input  logic        live,
+  input  logic        scan_en,
 
   // COMMAND LINK
   input  logic [15:0] cmd_data,
@@ -27,6 +28,10 @@
   logic       accept;
   logic [1:0] remaining;
   logic [1:0] count_next;
+  logic       head_load;
+  logic       head_clk;
+  logic       second_load;
+  logic       second_clk;
 
   // RESET STAGE
   always_ff @(posedge clk) begin
@@ -52,16 +57,33 @@
   end
 
   // WORDS
-  always_ff @(posedge clk) begin
+  assign head_load = (accept & (remaining == 2'd0)) | pop_one;
+  assign second_load = accept & (remaining == 2'd1);
+
+  clock_gate u_head_clock_gate (
+    .clk       (clk),
+    .enable    (head_load),
+    .scan_en   (scan_en),
+    .gated_clk (head_clk)
+  );
+
+  clock_gate u_second_clock_gate (
+    .clk       (clk),
+    .enable    (second_load),
+    .scan_en   (scan_en),
+    .gated_clk (second_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
     if (accept && remaining == 2'd0) begin
       head_word <= cmd_data;
-    end else if (pop_one) begin
+    end else begin
       head_word <= second_word;
     end
+  end
 
-    if (accept && remaining == 2'd1) begin
-      second_word <= cmd_data;
-    end
+  always_ff @(posedge second_clk) begin
+    second_word <= cmd_data;
   end
 
   assign head_valid = count != 2'd0;
diff -ruN a/rtl/command_decoder.sv b/rtl/command_decoder.sv
--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -4,6 +4,7 @@
 (
   input  logic                    clk,
   input  logic                    rst_n,            // second reset stage
+  input  logic                    scan_en,
 
   // INPUT BUFFER
   input  logic                    head_valid,
@@ -45,6 +46,8 @@
   logic              write_header;
   logic              read_header;
   logic [SLICES-1:0] slice_select;
+  logic              access_load;
+  logic              access_clk;
 
   // RESET STAGE
   always_ff @(posedge clk) begin
@@ -98,11 +101,18 @@
   end
 
   // Address and data only move for an access, to keep the pipelines quiet.
-  always_ff @(posedge clk) begin
-    if (write_execute || read_execute) begin
-      slice_address <= address[5:0];
-      slice_data <= second_word;
-    end
+  assign access_load = write_execute | read_execute;
+
+  clock_gate u_access_clock_gate (
+    .clk       (clk),
+    .enable    (access_load),
+    .scan_en   (scan_en),
+    .gated_clk (access_clk)
+  );
+
+  always_ff @(posedge access_clk) begin
+    slice_address <= address[5:0];
+    slice_data <= second_word;
   end
 
 endmodule
diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,            // second reset stage
+  input  logic        scan_en,
 
   // EXECUTION STROBES
   input  logic        fire_execute,
@@ -33,58 +34,102 @@
   logic [7:0]  frame_guard;
   logic [7:0]  guard_count;             // cycles since the last LASER_FIRE, saturating
   logic [15:0] command_errors;
+  logic        guard_load;
+  logic        guard_clk;
+  logic        frame_load;
+  logic        frame_clk;
+  logic        shot_load;
+  logic        shot_clk;
+  logic        error_load;
+  logic        error_clk;
 
   // RESET STAGE
   always_ff @(posedge clk) begin
     reset_n <= rst_n;
   end
 
+  // CLOCK GATES
+  // Reset opens every gate because the gated registers are reset synchronously.
+  assign guard_load = ~reset_n | (write_execute & (address == REG_FRAME_GUARD));
+  assign frame_load = ~reset_n | frame_execute;
+  assign shot_load = ~reset_n | frame_execute | (fire_execute & (shot_count != 16'hFFFF));
+  assign error_load = ~reset_n | (error_execute & (command_errors != 16'hFFFF));
+
+  clock_gate u_guard_clock_gate (
+    .clk       (clk),
+    .enable    (guard_load),
+    .scan_en   (scan_en),
+    .gated_clk (guard_clk)
+  );
+
+  clock_gate u_frame_clock_gate (
+    .clk       (clk),
+    .enable    (frame_load),
+    .scan_en   (scan_en),
+    .gated_clk (frame_clk)
+  );
+
+  clock_gate u_shot_clock_gate (
+    .clk       (clk),
+    .enable    (shot_load),
+    .scan_en   (scan_en),
+    .gated_clk (shot_clk)
+  );
+
+  clock_gate u_error_clock_gate (
+    .clk       (clk),
+    .enable    (error_load),
+    .scan_en   (scan_en),
+    .gated_clk (error_clk)
+  );
+
   // FRAME GUARD
+  always_ff @(posedge guard_clk) begin
+    if (!reset_n) begin
+      frame_guard <= FRAME_GUARD_RESET;
+    end else begin
+      frame_guard <= write_data;
+    end
+  end
+
   // The count restarts at 1 because the guard is checked one edge later. It starts
   // saturated, so that a FRAME with no LASER_FIRE before it is not held.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      frame_guard <= FRAME_GUARD_RESET;
       guard_count <= 8'hFF;
-    end else begin
-      if (write_execute && address == REG_FRAME_GUARD) begin
-        frame_guard <= write_data;
-      end
-
-      if (fire_execute) begin
-        guard_count <= 8'd1;
-      end else if (guard_count != 8'hFF) begin
-        guard_count <= guard_count + 8'd1;
-      end
+    end else if (fire_execute) begin
+      guard_count <= 8'd1;
+    end else if (guard_count != 8'hFF) begin
+      guard_count <= guard_count + 8'd1;
     end
   end
 
   assign guard_passed = guard_count >= frame_guard;
 
   // FRAME AND SHOT COUNTS
-  always_ff @(posedge clk) begin
+  always_ff @(posedge frame_clk) begin
     if (!reset_n) begin
       frame_half <= 1'b0;
       frame_number <= '0;
-      shot_count <= '0;
     end else begin
-      assert (reset_edges != 3'd4 || !(fire_execute && frame_execute));
+      frame_half <= ~frame_half;
+      frame_number <= frame_number + 13'd1;
+    end
+  end
 
-      if (frame_execute) begin
-        frame_half <= ~frame_half;
-        frame_number <= frame_number + 13'd1;
-        shot_count <= '0;
-      end else if (fire_execute && shot_count != 16'hFFFF) begin
-        shot_count <= shot_count + 16'd1;
-      end
+  always_ff @(posedge shot_clk) begin
+    if (!reset_n || frame_execute) begin
+      shot_count <= '0;
+    end else begin
+      shot_count <= shot_count + 16'd1;
     end
   end
 
   // COMMAND ERRORS
-  always_ff @(posedge clk) begin
+  always_ff @(posedge error_clk) begin
     if (!reset_n) begin
       command_errors <= '0;
-    end else if (error_execute && command_errors != 16'hFFFF) begin
+    end else begin
       command_errors <= command_errors + 16'd1;
     end
   end
@@ -102,6 +147,13 @@
     endcase
   end
 
+  // ASSERTIONS
+  always @(posedge clk) begin
+    if (reset_n) begin
+      assert (reset_edges != 3'd4 || !(fire_execute && frame_execute));
+    end
+  end
+
   // CHECKS
   // The assertions start once reset has been seen for four edges in a row, because gate-level
   // runs begin from random states, the reset registers included
diff -ruN a/rtl/drain_sequencer.sv b/rtl/drain_sequencer.sv
--- a/rtl/drain_sequencer.sv
+++ b/rtl/drain_sequencer.sv
@@ -4,6 +4,7 @@
 (
   input  logic               clk,
   input  logic               rst_n,            // second reset stage
+  input  logic               scan_en,
 
   // FRAME
   input  logic               frame_execute,
@@ -38,6 +39,7 @@
   logic                   reset_n;
   logic [12:0]            ended_number;
   logic [15:0]            ended_shots;
+  logic                   ended_clk;
   logic [4:0]             start_count;
   logic                   issuing;
   logic [2:0]             issue_bank;
@@ -84,11 +86,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (frame_execute) begin
-      ended_number <= frame_number;
-      ended_shots <= shot_count;
-    end
+  // Ended frame
+  clock_gate u_ended_clock_gate (
+    .clk       (clk),
+    .enable    (frame_execute),
+    .scan_en   (scan_en),
+    .gated_clk (ended_clk)
+  );
+
+  always_ff @(posedge ended_clk) begin
+    ended_number <= frame_number;
+    ended_shots <= shot_count;
   end
 
   // ISSUE
diff -ruN a/rtl/stream_output.sv b/rtl/stream_output.sv
--- a/rtl/stream_output.sv
+++ b/rtl/stream_output.sv
@@ -2,6 +2,7 @@
 module stream_output (
   input  logic        clk,
   input  logic        rst_n,              // second reset stage
+  input  logic        scan_en,
 
   // READ RESPONSES
   input  logic        response_available,
@@ -38,6 +39,9 @@
   logic  skid_valid;
   word_t skid_word;
   word_t output_word;
+  logic  output_load;
+  logic  output_clk;
+  logic  skid_clk;
 
   // RESET STAGE
   always_ff @(posedge clk) begin
@@ -66,30 +70,52 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       m_axis_tvalid <= 1'b0;
-      output_word <= '0;
       skid_valid <= 1'b0;
     end else if (output_free) begin
       if (skid_valid) begin
         m_axis_tvalid <= 1'b1;
-        output_word <= skid_word;
         skid_valid <= 1'b0;
       end else begin
         m_axis_tvalid <= input_valid;
-        if (input_valid) begin
-          output_word <= input_word;
-        end
       end
     end else if (input_valid) begin
       skid_valid <= 1'b1;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (input_valid) begin
-      skid_word <= input_word;
+  // Word gates
+  // The output word reaches m_axis_tdata while tvalid is low as well, so it is reset through
+  // its gate and loads only where a word moves to the output.
+  assign output_load = ~reset_n | (output_free & (skid_valid | input_valid));
+
+  clock_gate u_output_clock_gate (
+    .clk       (clk),
+    .enable    (output_load),
+    .scan_en   (scan_en),
+    .gated_clk (output_clk)
+  );
+
+  clock_gate u_skid_clock_gate (
+    .clk       (clk),
+    .enable    (input_valid),
+    .scan_en   (scan_en),
+    .gated_clk (skid_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
+    if (!reset_n) begin
+      output_word <= '0;
+    end else if (skid_valid) begin
+      output_word <= skid_word;
+    end else begin
+      output_word <= input_word;
     end
   end
 
+  always_ff @(posedge skid_clk) begin
+    skid_word <= input_word;
+  end
+
   assign m_axis_tdata = output_word.data;
   assign m_axis_tlast = output_word.last;
   assign m_axis_tuser = output_word.user;
diff -ruN a/rtl/tdc_readout.sv b/rtl/tdc_readout.sv
--- a/rtl/tdc_readout.sv
+++ b/rtl/tdc_readout.sv
@@ -129,6 +129,7 @@
     .clk          (clk),
     .rst_n        (east_rst_n),
     .live         (live),
+    .scan_en      (scan_en),
     .cmd_data     (cmd_data),
     .cmd_valid    (cmd_valid),
     .cmd_ready    (cmd_ready),
@@ -143,6 +144,7 @@
   command_decoder u_command_decoder (
     .clk           (clk),
     .rst_n         (east_rst_n),
+    .scan_en       (scan_en),
     .head_valid    (head_valid),
     .head_word     (head_word),
     .second_valid  (second_valid),
@@ -172,6 +174,7 @@
   control_registers u_control_registers (
     .clk           (clk),
     .rst_n         (east_rst_n),
+    .scan_en       (scan_en),
     .fire_execute  (fire_execute),
     .frame_execute (frame_execute),
     .write_execute (write_execute),
@@ -241,6 +244,7 @@
   drain_sequencer u_drain_sequencer (
     .clk           (clk),
     .rst_n         (east_rst_n),
+    .scan_en       (scan_en),
     .frame_execute (frame_execute),
     .frame_half    (frame_half),
     .frame_number  (frame_number),
@@ -299,6 +303,7 @@
   stream_output u_stream_output (
     .clk                (clk),
     .rst_n              (east_rst_n),
+    .scan_en            (scan_en),
     .response_available (response_available),
     .response_address   (response_address),
     .response_value     (response_value),
