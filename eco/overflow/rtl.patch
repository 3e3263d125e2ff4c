diff -ruN a/rtl/macropixel_slice.sv b/rtl/macropixel_slice.sv
--- a/rtl/macropixel_slice.sv
+++ b/rtl/macropixel_slice.sv
@@ -50,8 +50,8 @@
   logic [SLICE_MACROPIXELS-1:0][SUBPIXELS-1:0]         hot_mask;
   logic [SLICE_MACROPIXELS-1:0]                        captured;
   logic [SLICE_MACROPIXELS-1:0][CODE_WIDTH-1:0]        captured_code;
-  logic [SLICE_MACROPIXELS-1:0]                        mapped;
-  logic [SLICE_MACROPIXELS-1:0]                        mapped_drop;
+  logic [SLICE_MACROPIXELS-1:0]                        mapped;         // words pushed to the bank queues
+  logic [SLICE_MACROPIXELS-1:0]                        mapped_drop;    // words counted in DROP_COUNT
   logic [SLICE_MACROPIXELS-1:0][BIN_BITS-1:0]          mapped_bin;
 
   // RESET
@@ -122,8 +122,8 @@
       .captured_code (captured_code[k]),
       .range_offset  (range_offset),
       .bin_width     (bin_width),
-      .mapped        (mapped[k]),
-      .mapped_drop   (mapped_drop[k]),
+      .mapped_push   (mapped[k]),
+      .mapped_strobe (mapped_drop[k]),
       .mapped_bin    (mapped_bin[k])
     );
   end
diff -ruN a/rtl/slice_mapper.sv b/rtl/slice_mapper.sv
--- a/rtl/slice_mapper.sv
+++ b/rtl/slice_mapper.sv
@@ -8,14 +8,17 @@
   input  logic [CODE_WIDTH-1:0]   captured_code,
   input  logic [CODE_WIDTH-1:0]   range_offset,
   input  logic [2:0]              bin_width,
-  output logic                    mapped,
-  output logic                    mapped_drop,
+  output logic                    mapped_push,    // the word goes to its bank queue
+  output logic                    mapped_strobe,  // the word is counted in DROP_COUNT
   output logic [BIN_BITS-1:0]     mapped_bin
 );
 
   logic [CODE_WIDTH:0]     difference;  // top bit is the borrow
   logic [CODE_WIDTH-1:0]   shifted;
   logic                    out_of_range;
+  logic                    mapped;         // in range
+  logic                    mapped_drop;    // out of range
+  logic                    overflow_flag;  // the array TDC's overflow code, all ones
 
   // OFFSET AND SHIFT
   assign difference = {1'b0, captured_code} - {1'b0, range_offset};
@@ -37,4 +40,16 @@
     mapped_bin <= shifted[BIN_BITS-1:0];
   end
 
+  // OVERFLOW CODE
+  // The code 4095 is dropped like a code out of range. Its flag is registered on the same edge as the mapped word
+  // and gates the word in the next cycle, so that the compare stays out of the capture-to-mapper cycle, which the
+  // subtractor fills. The flag needs no reset: in reset both mapped and mapped_drop are low, and so are both
+  // outputs, whatever the flag holds.
+  always_ff @(posedge clk) begin
+    overflow_flag <= &captured_code;
+  end
+
+  assign mapped_push = mapped & ~overflow_flag;
+  assign mapped_strobe = mapped_drop | (mapped & overflow_flag);
+
 endmodule
