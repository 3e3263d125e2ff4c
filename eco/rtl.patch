--- a/rtl/macropixel_slice.sv
+++ b/rtl/macropixel_slice.sv
@@ -44,6 +44,7 @@
   logic [2:0]                                          bin_width;
   logic [HOT_COUNT_WIDTH-1:0]                          hot_threshold;
   logic [TIMER_WIDTH-1:0]                              recharge;
+  logic [TIMER_WIDTH-1:0]                              neighbour;
   logic [SLICE_MACROPIXELS-1:0]                        macropixel_enable;
   logic [SLICE_MACROPIXELS-1:0][SUBPIXELS-1:0]         static_mask;
   logic [SLICE_MACROPIXELS-1:0][SUBPIXELS-1:0]         hot_mask;
@@ -83,6 +84,7 @@
     .bin_width         (bin_width),
     .hot_threshold     (hot_threshold),
     .recharge          (recharge),
+    .neighbour         (neighbour),
     .macropixel_enable (macropixel_enable),
     .static_mask       (static_mask),
     .hot_mask          (hot_mask),
@@ -106,6 +108,7 @@
       .macropixel_enable (macropixel_enable[k]),
       .static_mask       (static_mask[k]),
       .recharge          (recharge),
+      .neighbour         (neighbour),
       .hot_threshold     (hot_threshold),
       .hot_mask          (hot_mask[k]),
       .captured          (captured[k]),
--- a/rtl/slice_macropixel.sv
+++ b/rtl/slice_macropixel.sv
@@ -20,6 +20,7 @@
   input  logic                         macropixel_enable,
   input  logic [SUBPIXELS-1:0]         static_mask,
   input  logic [TIMER_WIDTH-1:0]       recharge,
+  input  logic [TIMER_WIDTH-1:0]       neighbour,
   input  logic [HOT_COUNT_WIDTH-1:0]   hot_threshold,
   output logic [SUBPIXELS-1:0]         hot_mask,
 
@@ -28,9 +29,15 @@
   output logic [CODE_WIDTH-1:0]        captured_code
 );
 
+  localparam int COLUMNS = 4;  // subpixels in a grid row
+  localparam logic [SUBPIXELS-1:0] WEST_COLUMN = 16'h1111;
+  localparam logic [SUBPIXELS-1:0] EAST_COLUMN = 16'h8888;
+
   logic [SUBPIXEL_BITS-1:0]                         captured_subpixel;
   logic [SUBPIXELS-1:0]                             win;
-  logic [TIMER_WIDTH-1:0]                           timer_load;
+  logic [SUBPIXELS-1:0]                             held;   // a neighbour won
+  logic [SUBPIXELS-1:0]                             load;
+  logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0]            timer_load;
   logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0]            timer;
   logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0]            timer_next;
   logic [SUBPIXELS-1:0][HOT_COUNT_WIDTH-1:0]        win_count;
@@ -57,13 +64,23 @@
     end
   end
 
-  // RECHARGE TIMERS
-  assign timer_load = recharge;
+  // NEIGHBOUR HOLD-OFF
+  assign held = ((win << 1) & ~WEST_COLUMN) | ((win >> 1) & ~EAST_COLUMN) | (win << COLUMNS) | (win >> COLUMNS);
+
+  // The count is compared with the timer rather than with its next value. Both pick the same larger value,
+  // and the decrement stays off the compare.
+  always_comb begin
+    for (int s = 0; s < SUBPIXELS; s++) begin
+      timer_load[s] = win[s] ? recharge : neighbour;
+      load[s] = win[s] | (held[s] & (neighbour >= timer[s]));
+    end
+  end
 
+  // RECHARGE TIMERS
   always_comb begin
     for (int s = 0; s < SUBPIXELS; s++) begin
-      if (win[s]) begin
-        timer_next[s] = timer_load;
+      if (load[s]) begin
+        timer_next[s] = timer_load[s];
       end else if (timer[s] != '0) begin
         timer_next[s] = timer[s] - TIMER_WIDTH'(1);
       end else begin
--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -27,6 +27,7 @@
   output logic [2:0]                                    bin_width,
   output logic [HOT_COUNT_WIDTH-1:0]                    hot_threshold,
   output logic [TIMER_WIDTH-1:0]                        recharge,
+  output logic [TIMER_WIDTH-1:0]                        neighbour,
   output logic [SLICE_MACROPIXELS-1:0]                  macropixel_enable,
   output logic [SLICE_MACROPIXELS-1:0][SUBPIXELS-1:0]   static_mask,
 
@@ -36,6 +37,7 @@
 );
 
   localparam int DROP_TOTAL_WIDTH = 4;  // up to eight drops a cycle
+  localparam int NEIGHBOUR_LSB = 8;     // HOLDOFF bits 12:8
 
   logic                              write;
   logic                              read;
@@ -96,6 +98,7 @@
       bin_width <= '0;
       hot_threshold <= '1;
       recharge <= '0;
+      neighbour <= '0;
       macropixel_enable <= '0;
       static_mask <= '0;
     end else if (write) begin
@@ -103,7 +106,10 @@
         SREG_RANGE_OFFSET: range_offset <= data[CODE_WIDTH-1:0];
         SREG_BIN_WIDTH: bin_width <= (data[2:0] > SLICE_BIN_WIDTH_MAX) ? SLICE_BIN_WIDTH_MAX : data[2:0];
         SREG_HOT_THRESHOLD: hot_threshold <= data[HOT_COUNT_WIDTH-1:0];
-        SREG_HOLDOFF: recharge <= data[TIMER_WIDTH-1:0];
+        SREG_HOLDOFF: begin
+          recharge <= data[TIMER_WIDTH-1:0];
+          neighbour <= data[NEIGHBOUR_LSB +: TIMER_WIDTH];
+        end
         SREG_MACROPIXEL_ENABLE: macropixel_enable <= data[SLICE_MACROPIXELS-1:0];
         default: ;
       endcase
@@ -141,7 +147,10 @@
       SREG_RANGE_OFFSET: read_value = SLICE_REGISTER_WIDTH'(range_offset);
       SREG_BIN_WIDTH: read_value = SLICE_REGISTER_WIDTH'(bin_width);
       SREG_HOT_THRESHOLD: read_value = SLICE_REGISTER_WIDTH'(hot_threshold);
-      SREG_HOLDOFF: read_value = SLICE_REGISTER_WIDTH'(recharge);
+      SREG_HOLDOFF: begin
+        read_value[TIMER_WIDTH-1:0] = recharge;
+        read_value[NEIGHBOUR_LSB +: TIMER_WIDTH] = neighbour;
+      end
       SREG_MACROPIXEL_ENABLE: read_value = SLICE_REGISTER_WIDTH'(macropixel_enable);
       SREG_DROP_COUNT: read_value = drop_count;
       default: ;
