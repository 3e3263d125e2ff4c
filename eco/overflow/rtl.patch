--- a/rtl/slice_mapper.sv
+++ b/rtl/slice_mapper.sv
@@ -15,12 +15,14 @@
 
   logic [CODE_WIDTH:0]     difference;  // top bit is the borrow
   logic [CODE_WIDTH-1:0]   shifted;
+  logic                    overflow;      // the array TDC's overflow code, all ones
   logic                    out_of_range;
 
   // OFFSET AND SHIFT
   assign difference = {1'b0, captured_code} - {1'b0, range_offset};
   assign shifted = difference[CODE_WIDTH-1:0] >> bin_width;
-  assign out_of_range = difference[CODE_WIDTH] | (|shifted[CODE_WIDTH-1:BIN_BITS]);
+  assign overflow = &captured_code;
+  assign out_of_range = difference[CODE_WIDTH] | (|shifted[CODE_WIDTH-1:BIN_BITS]) | overflow;
 
   // MAPPED WORD
   always_ff @(posedge clk) begin
