--- a/model/tdc_model.py
+++ b/model/tdc_model.py
@@ -15,6 +15,7 @@
 TIMER_MAX = (1 << 5) - 1
 GRID_SIDE = 4
 COUNT_MAX = 0xFFFF
+CODE_OVERFLOW = 0xFFF  # the array TDC's code for no stop within its range
 FRAME_NUMBER_MODULO = 8192
 
 OP_LASER_FIRE = 0x1
@@ -168,7 +169,7 @@
         self.loads.append((macropixel, subpixel, block.recharge, block.neighbour))
         block.wins[local][subpixel] = saturate(block.wins[local][subpixel] + 1, HOT_COUNT_MAX)
         bin_index = None
-        if code >= block.range_offset:
+        if code != CODE_OVERFLOW and code >= block.range_offset:
             bin_index = (code - block.range_offset) >> block.bin_width
         if bin_index is None or bin_index >= BINS:
             block.drop_count = saturate(block.drop_count + 1, COUNT_MAX)
@@ -788,6 +789,16 @@
     expect("bin 128 dropped", model.win(0, 0, 100 + 4 * 128), None)
     expect("code below offset dropped", model.win(0, 0, 99), None)
     expect("drops counted", model.read(slice_address(0, DROP_COUNT)), 2)
+    model.write(slice_address(2, RANGE_OFFSET), 0)
+    model.write(slice_address(2, BIN_WIDTH), 5)
+    expect("overflow code dropped at the top of the range", model.win(16, 0, 0xFFF), None)
+    expect("code 4094 in bin 127", model.win(16, 0, 0xFFE), 127)
+    expect("code 0 in bin 0", model.win(16, 0, 0), 0)
+    model.write(slice_address(2, RANGE_OFFSET), 0xF80)
+    model.write(slice_address(2, BIN_WIDTH), 0)
+    expect("overflow code dropped at a narrow width", model.win(16, 1, 0xFFF), None)
+    expect("code 4094 in bin 126", model.win(16, 1, 0xFFE), 126)
+    expect("overflow drops counted", model.read(slice_address(2, DROP_COUNT)), 2)
     model.write(slice_address(1, BIN_WIDTH), 7)
     expect("bin width 7 stored as 5", model.read(slice_address(1, BIN_WIDTH)), 5)
     model.write(slice_address(1, HOLDOFF), 0xFFFF)
