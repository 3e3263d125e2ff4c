diff -ruN a/rtl/control_pipeline.sv b/rtl/control_pipeline.sv
--- a/rtl/control_pipeline.sv
+++ b/rtl/control_pipeline.sv
@@ -4,6 +4,7 @@
 (
   input  logic                          clk,
   input  logic [SLICES-1:0]             column_rst_n,   // second reset stage per column
+  input  logic                          scan_en,
 
   // EVENT REGISTERS
   input  logic                          live,
@@ -69,17 +70,124 @@
   control_t              slice1_stage4;
   control_t [SLICES-1:0] pins;
 
+  // Field gates, one per stage register
+  logic                  bus3_load;
+  logic                  bus2_load;
+  logic                  bus1_load;
+  logic                  bus0_load;
+  logic                  slice3_stage2_load;
+  logic                  slice3_stage3_load;
+  logic                  slice3_stage4_load;
+  logic                  slice2_stage3_load;
+  logic                  slice2_stage4_load;
+  logic                  slice1_stage4_load;
+  logic                  bus3_clk;
+  logic                  bus2_clk;
+  logic                  bus1_clk;
+  logic                  bus0_clk;
+  logic                  slice3_stage2_clk;
+  logic                  slice3_stage3_clk;
+  logic                  slice3_stage4_clk;
+  logic                  slice2_stage3_clk;
+  logic                  slice2_stage4_clk;
+  logic                  slice1_stage4_clk;
+
   // RESET STAGE
   always_ff @(posedge clk) begin
     reset_n <= column_rst_n;
   end
 
+  // FIELD GATES
+  // A slice reads ctl_address and ctl_data only with ctl_write or ctl_read, so a stage's
+  // address and data load only when a write or read for one of its slices enters it. The
+  // events, writes and reads stay on the free clock.
+  assign bus3_load = (|slice_write) | (|slice_read);
+  assign bus2_load = (|bus3_write[2:0]) | (|bus3_read[2:0]);
+  assign bus1_load = (|bus2_write[1:0]) | (|bus2_read[1:0]);
+  assign bus0_load = bus1_write[0] | bus1_read[0];
+  assign slice3_stage2_load = bus3_write[3] | bus3_read[3];
+  assign slice3_stage3_load = slice3_stage2.write | slice3_stage2.read;
+  assign slice3_stage4_load = slice3_stage3.write | slice3_stage3.read;
+  assign slice2_stage3_load = bus2_write[2] | bus2_read[2];
+  assign slice2_stage4_load = slice2_stage3.write | slice2_stage3.read;
+  assign slice1_stage4_load = bus1_write[1] | bus1_read[1];
+
+  clock_gate u_bus3_clock_gate (
+    .clk       (clk),
+    .enable    (bus3_load),
+    .scan_en   (scan_en),
+    .gated_clk (bus3_clk)
+  );
+
+  clock_gate u_bus2_clock_gate (
+    .clk       (clk),
+    .enable    (bus2_load),
+    .scan_en   (scan_en),
+    .gated_clk (bus2_clk)
+  );
+
+  clock_gate u_bus1_clock_gate (
+    .clk       (clk),
+    .enable    (bus1_load),
+    .scan_en   (scan_en),
+    .gated_clk (bus1_clk)
+  );
+
+  clock_gate u_bus0_clock_gate (
+    .clk       (clk),
+    .enable    (bus0_load),
+    .scan_en   (scan_en),
+    .gated_clk (bus0_clk)
+  );
+
+  clock_gate u_slice3_stage2_clock_gate (
+    .clk       (clk),
+    .enable    (slice3_stage2_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice3_stage2_clk)
+  );
+
+  clock_gate u_slice3_stage3_clock_gate (
+    .clk       (clk),
+    .enable    (slice3_stage3_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice3_stage3_clk)
+  );
+
+  clock_gate u_slice3_stage4_clock_gate (
+    .clk       (clk),
+    .enable    (slice3_stage4_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice3_stage4_clk)
+  );
+
+  clock_gate u_slice2_stage3_clock_gate (
+    .clk       (clk),
+    .enable    (slice2_stage3_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice2_stage3_clk)
+  );
+
+  clock_gate u_slice2_stage4_clock_gate (
+    .clk       (clk),
+    .enable    (slice2_stage4_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice2_stage4_clk)
+  );
+
+  clock_gate u_slice1_stage4_clock_gate (
+    .clk       (clk),
+    .enable    (slice1_stage4_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice1_stage4_clk)
+  );
+
   // BUS
   // Every register here is kept, because the stages of one depth are equal copies and
   // merged they would drive all four slices from one place. Address and data have no reset.
   (* keep *)
   always_ff @(posedge clk) begin
-    bus3 <= {live, fire, frame, slice_address, slice_data};
+    bus3.events <= {live, fire, frame};
     bus3_write <= slice_write;
     bus3_read <= slice_read;
     if (!reset_n[3]) begin
@@ -90,8 +198,14 @@
   end
 
   (* keep *)
+  always_ff @(posedge bus3_clk) begin
+    bus3.address <= slice_address;
+    bus3.data <= slice_data;
+  end
+
+  (* keep *)
   always_ff @(posedge clk) begin
-    bus2 <= bus3;
+    bus2.events <= bus3.events;
     bus2_write <= bus3_write[2:0];
     bus2_read <= bus3_read[2:0];
     if (!reset_n[2]) begin
@@ -102,8 +216,14 @@
   end
 
   (* keep *)
+  always_ff @(posedge bus2_clk) begin
+    bus2.address <= bus3.address;
+    bus2.data <= bus3.data;
+  end
+
+  (* keep *)
   always_ff @(posedge clk) begin
-    bus1 <= bus2;
+    bus1.events <= bus2.events;
     bus1_write <= bus2_write[1:0];
     bus1_read <= bus2_read[1:0];
     if (!reset_n[1]) begin
@@ -114,8 +234,14 @@
   end
 
   (* keep *)
+  always_ff @(posedge bus1_clk) begin
+    bus1.address <= bus2.address;
+    bus1.data <= bus2.data;
+  end
+
+  (* keep *)
   always_ff @(posedge clk) begin
-    bus0 <= bus1;
+    bus0.events <= bus1.events;
     bus0_write <= bus1_write[0];
     bus0_read <= bus1_read[0];
     if (!reset_n[0]) begin
@@ -125,12 +251,24 @@
     end
   end
 
+  (* keep *)
+  always_ff @(posedge bus0_clk) begin
+    bus0.address <= bus1.address;
+    bus0.data <= bus1.data;
+  end
+
   // SLICE 3
   (* keep *)
   always_ff @(posedge clk) begin
-    slice3_stage2 <= {bus3, bus3_write[3], bus3_read[3]};
-    slice3_stage3 <= slice3_stage2;
-    slice3_stage4 <= slice3_stage3;
+    slice3_stage2.shared.events <= bus3.events;
+    slice3_stage2.write <= bus3_write[3];
+    slice3_stage2.read <= bus3_read[3];
+    slice3_stage3.shared.events <= slice3_stage2.shared.events;
+    slice3_stage3.write <= slice3_stage2.write;
+    slice3_stage3.read <= slice3_stage2.read;
+    slice3_stage4.shared.events <= slice3_stage3.shared.events;
+    slice3_stage4.write <= slice3_stage3.write;
+    slice3_stage4.read <= slice3_stage3.read;
     if (!reset_n[3]) begin
       slice3_stage2.shared.events <= '0;
       slice3_stage2.write <= 1'b0;
@@ -144,11 +282,33 @@
     end
   end
 
+  (* keep *)
+  always_ff @(posedge slice3_stage2_clk) begin
+    slice3_stage2.shared.address <= bus3.address;
+    slice3_stage2.shared.data <= bus3.data;
+  end
+
+  (* keep *)
+  always_ff @(posedge slice3_stage3_clk) begin
+    slice3_stage3.shared.address <= slice3_stage2.shared.address;
+    slice3_stage3.shared.data <= slice3_stage2.shared.data;
+  end
+
+  (* keep *)
+  always_ff @(posedge slice3_stage4_clk) begin
+    slice3_stage4.shared.address <= slice3_stage3.shared.address;
+    slice3_stage4.shared.data <= slice3_stage3.shared.data;
+  end
+
   // SLICE 2
   (* keep *)
   always_ff @(posedge clk) begin
-    slice2_stage3 <= {bus2, bus2_write[2], bus2_read[2]};
-    slice2_stage4 <= slice2_stage3;
+    slice2_stage3.shared.events <= bus2.events;
+    slice2_stage3.write <= bus2_write[2];
+    slice2_stage3.read <= bus2_read[2];
+    slice2_stage4.shared.events <= slice2_stage3.shared.events;
+    slice2_stage4.write <= slice2_stage3.write;
+    slice2_stage4.read <= slice2_stage3.read;
     if (!reset_n[2]) begin
       slice2_stage3.shared.events <= '0;
       slice2_stage3.write <= 1'b0;
@@ -159,10 +319,24 @@
     end
   end
 
+  (* keep *)
+  always_ff @(posedge slice2_stage3_clk) begin
+    slice2_stage3.shared.address <= bus2.address;
+    slice2_stage3.shared.data <= bus2.data;
+  end
+
+  (* keep *)
+  always_ff @(posedge slice2_stage4_clk) begin
+    slice2_stage4.shared.address <= slice2_stage3.shared.address;
+    slice2_stage4.shared.data <= slice2_stage3.shared.data;
+  end
+
   // SLICE 1
   (* keep *)
   always_ff @(posedge clk) begin
-    slice1_stage4 <= {bus1, bus1_write[1], bus1_read[1]};
+    slice1_stage4.shared.events <= bus1.events;
+    slice1_stage4.write <= bus1_write[1];
+    slice1_stage4.read <= bus1_read[1];
     if (!reset_n[1]) begin
       slice1_stage4.shared.events <= '0;
       slice1_stage4.write <= 1'b0;
@@ -170,6 +344,12 @@
     end
   end
 
+  (* keep *)
+  always_ff @(posedge slice1_stage4_clk) begin
+    slice1_stage4.shared.address <= bus1.address;
+    slice1_stage4.shared.data <= bus1.data;
+  end
+
   // SLICE PINS
   assign pins[0] = {bus0, bus0_write, bus0_read};
   assign pins[1] = slice1_stage4;
diff -ruN a/rtl/response_pipeline.sv b/rtl/response_pipeline.sv
--- a/rtl/response_pipeline.sv
+++ b/rtl/response_pipeline.sv
@@ -4,6 +4,7 @@
 (
   input  logic                     clk,
   input  logic [SLICES-1:0]        column_rst_n,   // second reset stage per column
+  input  logic                     scan_en,
 
   // SLICE PINS
   input  logic [SLICES-1:0]        rsp_valid,
@@ -40,6 +41,28 @@
   response_t         slice3_stage2;
   response_t         slice3_stage3;
 
+  // Data gates, one per register
+  logic              slice1_stage1_load;
+  logic              slice2_stage1_load;
+  logic              slice2_stage2_load;
+  logic              slice3_stage1_load;
+  logic              slice3_stage2_load;
+  logic              slice3_stage3_load;
+  logic              merge0_load;
+  logic              merge1_load;
+  logic              merge2_load;
+  logic              merge3_load;
+  logic              slice1_stage1_clk;
+  logic              slice2_stage1_clk;
+  logic              slice2_stage2_clk;
+  logic              slice3_stage1_clk;
+  logic              slice3_stage2_clk;
+  logic              slice3_stage3_clk;
+  logic              merge0_clk;
+  logic              merge1_clk;
+  logic              merge2_clk;
+  logic              merge3_clk;
+
   // RESET STAGE
   always_ff @(posedge clk) begin
     reset_n <= column_rst_n;
@@ -51,27 +74,124 @@
     end
   end
 
+  // DATA GATES
+  // A register's data loads only when a valid response enters it, and is read only with its
+  // valid bit. return_data then holds the last response, which the response queue takes only
+  // with return_valid.
+  assign slice1_stage1_load = slice_response[1].valid;
+  assign slice2_stage1_load = slice_response[2].valid;
+  assign slice2_stage2_load = slice2_stage1.valid;
+  assign slice3_stage1_load = slice_response[3].valid;
+  assign slice3_stage2_load = slice3_stage1.valid;
+  assign slice3_stage3_load = slice3_stage2.valid;
+  assign merge0_load = slice_response[0].valid;
+  assign merge1_load = slice1_stage1.valid | merge0.valid;
+  assign merge2_load = slice2_stage2.valid | merge1.valid;
+  assign merge3_load = slice3_stage3.valid | merge2.valid;
+
+  clock_gate u_slice1_stage1_clock_gate (
+    .clk       (clk),
+    .enable    (slice1_stage1_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice1_stage1_clk)
+  );
+
+  clock_gate u_slice2_stage1_clock_gate (
+    .clk       (clk),
+    .enable    (slice2_stage1_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice2_stage1_clk)
+  );
+
+  clock_gate u_slice2_stage2_clock_gate (
+    .clk       (clk),
+    .enable    (slice2_stage2_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice2_stage2_clk)
+  );
+
+  clock_gate u_slice3_stage1_clock_gate (
+    .clk       (clk),
+    .enable    (slice3_stage1_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice3_stage1_clk)
+  );
+
+  clock_gate u_slice3_stage2_clock_gate (
+    .clk       (clk),
+    .enable    (slice3_stage2_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice3_stage2_clk)
+  );
+
+  clock_gate u_slice3_stage3_clock_gate (
+    .clk       (clk),
+    .enable    (slice3_stage3_load),
+    .scan_en   (scan_en),
+    .gated_clk (slice3_stage3_clk)
+  );
+
+  clock_gate u_merge0_clock_gate (
+    .clk       (clk),
+    .enable    (merge0_load),
+    .scan_en   (scan_en),
+    .gated_clk (merge0_clk)
+  );
+
+  clock_gate u_merge1_clock_gate (
+    .clk       (clk),
+    .enable    (merge1_load),
+    .scan_en   (scan_en),
+    .gated_clk (merge1_clk)
+  );
+
+  clock_gate u_merge2_clock_gate (
+    .clk       (clk),
+    .enable    (merge2_load),
+    .scan_en   (scan_en),
+    .gated_clk (merge2_clk)
+  );
+
+  clock_gate u_merge3_clock_gate (
+    .clk       (clk),
+    .enable    (merge3_load),
+    .scan_en   (scan_en),
+    .gated_clk (merge3_clk)
+  );
+
   // LOCAL STAGES
   always_ff @(posedge clk) begin
-    slice1_stage1 <= slice_response[1];
+    slice1_stage1.valid <= slice_response[1].valid;
     if (!reset_n[1]) begin
       slice1_stage1.valid <= 1'b0;
     end
   end
 
+  always_ff @(posedge slice1_stage1_clk) begin
+    slice1_stage1.data <= slice_response[1].data;
+  end
+
   always_ff @(posedge clk) begin
-    slice2_stage1 <= slice_response[2];
-    slice2_stage2 <= slice2_stage1;
+    slice2_stage1.valid <= slice_response[2].valid;
+    slice2_stage2.valid <= slice2_stage1.valid;
     if (!reset_n[2]) begin
       slice2_stage1.valid <= 1'b0;
       slice2_stage2.valid <= 1'b0;
     end
   end
 
+  always_ff @(posedge slice2_stage1_clk) begin
+    slice2_stage1.data <= slice_response[2].data;
+  end
+
+  always_ff @(posedge slice2_stage2_clk) begin
+    slice2_stage2.data <= slice2_stage1.data;
+  end
+
   always_ff @(posedge clk) begin
-    slice3_stage1 <= slice_response[3];
-    slice3_stage2 <= slice3_stage1;
-    slice3_stage3 <= slice3_stage2;
+    slice3_stage1.valid <= slice_response[3].valid;
+    slice3_stage2.valid <= slice3_stage1.valid;
+    slice3_stage3.valid <= slice3_stage2.valid;
     if (!reset_n[3]) begin
       slice3_stage1.valid <= 1'b0;
       slice3_stage2.valid <= 1'b0;
@@ -79,18 +199,34 @@
     end
   end
 
+  always_ff @(posedge slice3_stage1_clk) begin
+    slice3_stage1.data <= slice_response[3].data;
+  end
+
+  always_ff @(posedge slice3_stage2_clk) begin
+    slice3_stage2.data <= slice3_stage1.data;
+  end
+
+  always_ff @(posedge slice3_stage3_clk) begin
+    slice3_stage3.data <= slice3_stage2.data;
+  end
+
   // MERGE CHAIN
   // Every read has the same latency and one read executes per cycle, so a merge
   // register never sees two responses.
   always_ff @(posedge clk) begin
-    merge0 <= slice_response[0];
+    merge0.valid <= slice_response[0].valid;
     if (!reset_n[0]) begin
       merge0.valid <= 1'b0;
     end
   end
 
+  always_ff @(posedge merge0_clk) begin
+    merge0.data <= slice_response[0].data;
+  end
+
   always_ff @(posedge clk) begin
-    merge1 <= slice1_stage1.valid ? slice1_stage1 : merge0;
+    merge1.valid <= slice1_stage1.valid | merge0.valid;
     if (!reset_n[1]) begin
       merge1.valid <= 1'b0;
     end else begin
@@ -98,8 +234,12 @@
     end
   end
 
+  always_ff @(posedge merge1_clk) begin
+    merge1.data <= slice1_stage1.valid ? slice1_stage1.data : merge0.data;
+  end
+
   always_ff @(posedge clk) begin
-    merge2 <= slice2_stage2.valid ? slice2_stage2 : merge1;
+    merge2.valid <= slice2_stage2.valid | merge1.valid;
     if (!reset_n[2]) begin
       merge2.valid <= 1'b0;
     end else begin
@@ -107,8 +247,12 @@
     end
   end
 
+  always_ff @(posedge merge2_clk) begin
+    merge2.data <= slice2_stage2.valid ? slice2_stage2.data : merge1.data;
+  end
+
   always_ff @(posedge clk) begin
-    merge3 <= slice3_stage3.valid ? slice3_stage3 : merge2;
+    merge3.valid <= slice3_stage3.valid | merge2.valid;
     if (!reset_n[3]) begin
       merge3.valid <= 1'b0;
     end else begin
@@ -116,6 +260,10 @@
     end
   end
 
+  always_ff @(posedge merge3_clk) begin
+    merge3.data <= slice3_stage3.valid ? slice3_stage3.data : merge2.data;
+  end
+
   assign return_valid = merge3.valid;
   assign return_data = merge3.data;
 
diff -ruN a/rtl/tdc_readout.sv b/rtl/tdc_readout.sv
--- a/rtl/tdc_readout.sv
+++ b/rtl/tdc_readout.sv
@@ -191,6 +191,7 @@
   control_pipeline u_control_pipeline (
     .clk           (clk),
     .column_rst_n  (column_rst_n),
+    .scan_en       (scan_en),
     .live          (live),
     .fire          (fire),
     .frame         (frame),
@@ -211,6 +212,7 @@
   response_pipeline u_response_pipeline (
     .clk          (clk),
     .column_rst_n (column_rst_n),
+    .scan_en      (scan_en),
     .rsp_valid    (rsp_valid),
     .rsp_data     (rsp_data),
     .return_valid (return_valid),
