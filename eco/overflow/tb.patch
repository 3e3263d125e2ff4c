diff -ruN a/tb/tdc_readout_tb.sv b/tb/tdc_readout_tb.sv
--- a/tb/tdc_readout_tb.sv	2026-12-23 08:02:04.490949064 +0000
+++ b/tb/tdc_readout_tb.sv	2026-12-23 08:02:07.468072312 +0000
@@ -22,6 +22,7 @@
   localparam int RESET_DEPTH = 3;
   localparam int GRID_SIDE = 4;
   localparam int TIMER_MAX = 31;
+  localparam logic [11:0] OVERFLOW_CODE = 12'hFFF;
 
   // TESTBENCH MARGINS
   localparam int SLOTS = 8;             // frame records kept
@@ -217,6 +218,7 @@
   int          slot_done [SLOTS];
   int          slot_shots [SLOTS];
   int          slot_words [SLOTS];
+  int          slot_drops [SLOTS];
   int          slot_ended [SLOTS];
   logic [9:0]  slot_threshold [SLOTS][SLICES];
   int          hist [SLOTS][MACROPIXELS*BINS];
@@ -264,6 +266,9 @@
   int          win_percent = 100;
   int          drop_percent = 0;
   int          skipped_words = 0;
+  int          overflow_percent = 0;
+  int          overflow_scheduled [SLICES] = '{default: 0};
+  int          idle_code [MACROPIXELS] = '{default: -1};   // code between words, -1 for noise
   bit          noisy_inputs = 1;
   int          driven_macropixels = MACROPIXELS;   // a variable loop bound keeps Verilator from unrolling inject calls
   int          grid_subpixels = SUBPIXELS;
@@ -335,6 +340,10 @@
   int          case_hist_next;
   int          case_resp_next;
 
+  // stream values kept for checks by hand
+  int          drained_count [MACROPIXELS*BINS];   // latest drained frame
+  logic [15:0] read_value [int];                   // latest response of each address
+
   // REPORTING
   function automatic void finish_bench();
     if (errors == 0) $display("BENCH PASS");
@@ -391,6 +400,7 @@
     slot_done[s] = -1;
     slot_shots[s] = 0;
     slot_words[s] = 0;
+    slot_drops[s] = 0;
     for (int i = 0; i < MACROPIXELS*BINS; i++) begin
       hist[s][i] = 0;
       unsure[s][i] = 0;
@@ -825,6 +835,7 @@
         end else if ((m_axis_tdata[15:0] & r.mask) != (value & r.mask))
           fail($sformatf("read of address %h returned %h, expected %h (mask %h)", r.address, m_axis_tdata[15:0], value, r.mask));
       end
+      read_value[int'(m_axis_tdata[27:16])] = m_axis_tdata[15:0];
       response_time[responses_seen % 64] = t;
       responses_seen++;
       if (case_active) begin
@@ -859,6 +870,7 @@
         count_low = hist[s][m*BINS + low_bin + half];
         count_high = saturate(count_low + unsure[s][m*BINS + low_bin + half], COUNT_MAX);
         seen_low = half == 0 ? int'(m_axis_tdata[15:0]) : int'(m_axis_tdata[31:16]);
+        drained_count[m*BINS + low_bin + half] = seen_low;
         if (seen_low < count_low || seen_low > count_high) begin
           if (count_low == count_high)
             fail($sformatf("frame %0d macropixel %0d bin %0d: count %0d, expected %0d",
@@ -879,8 +891,9 @@
     end
     drain_word++;
     if (drain_word == DRAIN_WORDS) begin
-      if (full_frame_check && slot_words[s] != slot_shots[s] * MACROPIXELS)
-        fail($sformatf("frame %0d holds %0d counts for %0d shots of 32 macropixels", drain_q[0], slot_words[s], slot_shots[s]));
+      if (full_frame_check && slot_words[s] + slot_drops[s] != slot_shots[s] * MACROPIXELS)
+        fail($sformatf("frame %0d holds %0d counts and %0d drops for %0d shots of 32 macropixels", drain_q[0],
+                       slot_words[s], slot_drops[s], slot_shots[s]));
       slot_done[s] = t;
       longest_drain = max2(longest_drain, t - slot_ended[s]);
       void'(drain_q.pop_front());
@@ -921,7 +934,9 @@
       w.frame = lf.frame;
       span = min2(BINS << w.width, 4096 - int'(w.offset));
       if ($urandom_range(99) < drop_percent) w.code = 12'($urandom_range(4095));
+      else if (overflow_percent > 0 && $urandom_range(99) < overflow_percent) w.code = OVERFLOW_CODE;
       else w.code = 12'(int'(w.offset) + $urandom_range(span - 1));
+      if (w.code == OVERFLOW_CODE) overflow_scheduled[p]++;
       word_q[m].push_back(w);
       last_scheduled[m] = w.at;
       last_any_scheduled = max2(last_any_scheduled, w.at);
@@ -987,7 +1002,7 @@
     end
     if (slot_done[s] >= 0 || (drain_q.size() != 0 && drain_q[0] == w.frame && drain_word != 0))
       fail($sformatf("word of macropixel %0d for frame %0d came after the frame's drain began", w.macropixel, w.frame));
-    dropped = w.code < w.offset;
+    dropped = w.code < w.offset || w.code == OVERFLOW_CODE;
     bin = (int'(w.code) - int'(w.offset)) >>> w.width;
     if (bin > BINS - 1) dropped = 1;
     if (!sure) begin
@@ -1004,6 +1019,7 @@
     if (dropped) begin
       drop_count[p] = saturate(drop_count[p] + 1, COUNT_MAX);
       drop_time[p].push_back(t);
+      slot_drops[s]++;
     end else begin
       hist[s][w.macropixel*BINS + bin] = saturate(hist[s][w.macropixel*BINS + bin] + 1, COUNT_MAX);
       slot_words[s]++;
@@ -1315,7 +1331,7 @@
         driven[m] = w;
       end else if (noisy_inputs) begin
         pix_win_subpixel[4*m +: 4] = 4'($urandom);
-        pix_win_code[12*m +: 12] = 12'($urandom);
+        pix_win_code[12*m +: 12] = idle_code[m] < 0 ? 12'($urandom) : 12'(idle_code[m]);
       end
     end
     pix_win_valid = valid;
@@ -2313,6 +2329,68 @@
     finish_neighbour_test();
   endtask
 
+  // Words at edge c for subpixel first and at edge c + delay for its neighbour second, into
+  // an idle macropixel. Both counts must be at least delay, so that second stays low from its
+  // hold-off into its own recharge.
+  function automatic void expect_pair(int m, int first, int second, int c, int delay, int recharge_count,
+                                      int neighbour_count);
+    logic [15:0] around_first;
+    logic [15:0] around_second;
+    around_first = neighbour_mask(first);
+    around_second = neighbour_mask(second);
+    for (int i = 0; i < grid_subpixels; i++) begin
+      if (i == first) expect_low(m, i, c + 1, max2(c + recharge_count, c + delay + neighbour_count));
+      else if (i == second) expect_low(m, i, c + 1, c + delay + recharge_count);
+      else if (around_first[i]) expect_low(m, i, c + 1, c + neighbour_count);
+      else if (around_second[i]) begin
+        expect_high(m, i, c, c + delay);
+        expect_low(m, i, c + delay + 1, c + delay + neighbour_count);
+      end else expect_high(m, i, c, c + delay + max2(recharge_count, neighbour_count) + 1);
+    end
+  endfunction
+
+  // Neighbours of a subpixel counted from subpixel 0, with k taken modulo their number
+  function automatic int nth_neighbour(int s, int k);
+    logic [15:0] around;
+    around = neighbour_mask(s);
+    k = k % $countones(around);
+    for (int i = 0; i < SUBPIXELS; i++) begin
+      if (!around[i]) continue;
+      if (k == 0) return i;
+      k--;
+    end
+    return -1;
+  endfunction
+
+  // A subpixel wins, and a neighbour wins 4 edges later, when the first timer reads N or
+  // N + 2. At N the timer is reloaded with N, so its enable stays low one edge past its own
+  // count, and at N + 2 it keeps its own count. Each bit of N is set in 27 or 28. Each bit
+  // from bit 1 up is clear in 4 or 8, where N + 2 is at most N with that bit set.
+  task automatic test_neighbour_compare();
+    int counts [4] = '{27, 28, 4, 8};
+    int recharges [4] = '{30, 31, 9, 13};
+    int c;
+    int s;
+    int second [MACROPIXELS];
+    start_neighbour_test("neighbour_compare", 8000);
+    foreach (counts[round]) begin
+      holdoff_all(recharges[round], counts[round]);
+      for (int step = 0; step < grid_subpixels; step++) begin
+        c = next_edge();
+        for (int m = 0; m < driven_macropixels; m++) begin
+          s = (step + 3*m) % SUBPIXELS;
+          second[m] = nth_neighbour(s, m + step + round);
+          inject(m, s, m);
+          expect_pair(m, s, second[m], c, 4, recharges[round], counts[round]);
+        end
+        ticks(4);
+        for (int m = 0; m < driven_macropixels; m++) inject(m, second[m], m + 32);
+        ticks(recharges[round] + 6);
+      end
+    end
+    finish_neighbour_test();
+  endtask
+
   // A subpixel held off by a neighbour wins, and takes its recharge count
   task automatic test_neighbour_winner();
     int recharges [3] = '{3, 25, 0};
@@ -2666,6 +2744,7 @@
     case (name)
       "neighbour_grid": test_neighbour_grid();
       "neighbour_larger": test_neighbour_larger();
+      "neighbour_compare": test_neighbour_compare();
       "neighbour_winner": test_neighbour_winner();
       "neighbour_zero": test_neighbour_zero();
       "neighbour_write": test_neighbour_write();
@@ -2681,8 +2760,9 @@
 
   // Every neighbour test in turn, with a reset between
   task automatic test_neighbours();
-    string names [8] = '{"neighbour_grid", "neighbour_larger", "neighbour_winner", "neighbour_zero",
-                         "neighbour_write", "neighbour_reset", "neighbour_masked", "neighbour_case"};
+    string names [9] = '{"neighbour_grid", "neighbour_larger", "neighbour_compare", "neighbour_winner",
+                         "neighbour_zero", "neighbour_write", "neighbour_reset", "neighbour_masked",
+                         "neighbour_case"};
     foreach (names[k]) begin
       if (k > 0) reset_dut(4);
       test_neighbour(names[k]);
@@ -2690,6 +2770,489 @@
     test_name = "neighbour";
   endtask
 
+  // OVERFLOW CODE
+  // Every expectation here is worked out by hand, on top of the scoreboard's own checks.
+  // A row holds RANGE_OFFSET and BIN_WIDTH as written, then the bin of code 4094, the bin
+  // of code 0, one more code and its bin, with -1 for a dropped word. Code 4095 is dropped
+  // in every row.
+  localparam int MAPPINGS = 20;
+  int mapping_rows [MAPPINGS][6] = '{
+    '{0,    5, 127,  0, 4064, 127},
+    '{3968, 0, 126, -1, 3968,   0},
+    '{3967, 0, 127, -1, 3967,   0},
+    '{4095, 0,  -1, -1,   12,  -1},
+    '{3840, 1, 127, -1, 4093, 126},
+    '{3839, 1, 127, -1, 3839,   0},
+    '{4095, 1,  -1, -1,  100,  -1},
+    '{3584, 2, 127, -1, 4092, 127},
+    '{3583, 2, 127, -1, 4090, 126},
+    '{3072, 3, 127, -1, 4088, 127},
+    '{3071, 3, 127, -1, 4086, 126},
+    '{2048, 4, 127, -1, 4080, 127},
+    '{2047, 4, 127, -1, 4078, 126},
+    '{0,    4,  -1,  0, 2047, 127},
+    '{4095, 5,  -1, -1, 2000,  -1},
+    '{4000, 7,   2, -1, 4032,   1},
+    '{1,    5, 127, -1,    1,   0},
+    '{2048, 3,  -1, -1, 3071, 127},
+    '{3000, 6,  34, -1, 3000,   0},
+    '{1000, 2,  -1, -1, 1511, 127}
+  };
+
+  int          bin_expected [MACROPIXELS*BINS];
+  int          drops_expected [SLICES];
+  int          wins_expected [MACROPIXELS*SUBPIXELS];
+  bit          by_hand = 1;                  // else the bins come from the scoreboard and hot masks go unchecked
+
+  function automatic void overflow_word(int m, int s, int code, int bin);
+    inject(m, s, code);
+    wins_expected[m*SUBPIXELS + s]++;
+    if (bin < 0) drops_expected[m / SLICE_MACROPIXELS]++;
+    else bin_expected[m*BINS + bin]++;
+  endfunction
+
+  function automatic int row_bin(int row, int code);
+    if (code == OVERFLOW_CODE) return -1;
+    if (code == 4094) return mapping_rows[row][2];
+    if (code == 0) return mapping_rows[row][3];
+    return mapping_rows[row][5];
+  endfunction
+
+  task automatic write_mapping(int p, int row);
+    write_reg(slice_address(p, 0), 16'(mapping_rows[row][0]));
+    write_reg(slice_address(p, 1), 16'(mapping_rows[row][1]));
+    read_reg(slice_address(p, 1));
+  endtask
+
+  // DROP_COUNT before the FRAME, HOT_MASK behind it, then the drained counts
+  task automatic finish_overflow_frame(string step);
+    logic [15:0] hot;
+    int address;
+    int mismatches;
+    settle();
+    ticks(DROP_LATENCY);
+    if (!by_hand)
+      for (int i = 0; i < MACROPIXELS*BINS; i++) bin_expected[i] = hist[cur_frame % SLOTS][i];
+    for (int p = 0; p < SLICES; p++) begin
+      read_value.delete(int'(slice_address(p, 5)));
+      read_reg(slice_address(p, 5));
+    end
+    send(FRAME);
+    for (int m = 0; m < MACROPIXELS; m++) begin
+      address = int'(slice_address(m / SLICE_MACROPIXELS, 16 + m % SLICE_MACROPIXELS));
+      read_value.delete(address);
+      read_reg(12'(address));
+    end
+    quiet();
+
+    for (int p = 0; p < SLICES; p++) begin
+      address = int'(slice_address(p, 5));
+      if (!read_value.exists(address)) fail($sformatf("%s: no DROP_COUNT response from slice %0d", step, p));
+      else if (int'(read_value[address]) != saturate(drops_expected[p], COUNT_MAX))
+        fail($sformatf("%s: DROP_COUNT of slice %0d reads %0d, expected %0d", step, p, read_value[address],
+                       saturate(drops_expected[p], COUNT_MAX)));
+    end
+
+    if (by_hand)
+      for (int m = 0; m < MACROPIXELS; m++) begin
+        for (int i = 0; i < SUBPIXELS; i++)
+          hot[i] = saturate(wins_expected[m*SUBPIXELS + i], HOT_COUNT_MAX) > int'(slot_threshold[(cur_frame - 1) % SLOTS][m / SLICE_MACROPIXELS]);
+        address = int'(slice_address(m / SLICE_MACROPIXELS, 16 + m % SLICE_MACROPIXELS));
+        if (!read_value.exists(address) || read_value[address] != hot)
+          fail($sformatf("%s: HOT_MASK of macropixel %0d reads %h, expected %h", step, m, read_value[address], hot));
+      end
+
+    mismatches = 0;
+    for (int i = 0; i < MACROPIXELS*BINS; i++) begin
+      if (drained_count[i] != bin_expected[i]) begin
+        mismatches++;
+        if (mismatches <= 6)
+          fail($sformatf("%s: macropixel %0d bin %0d drained %0d, expected %0d", step, i / BINS, i % BINS,
+                         drained_count[i], bin_expected[i]));
+      end
+      bin_expected[i] = 0;
+    end
+    foreach (wins_expected[i]) wins_expected[i] = 0;
+    $display("%s: DROP_COUNT %0d %0d %0d %0d", step, saturate(drops_expected[0], COUNT_MAX),
+             saturate(drops_expected[1], COUNT_MAX), saturate(drops_expected[2], COUNT_MAX),
+             saturate(drops_expected[3], COUNT_MAX));
+  endtask
+
+  // Three macropixels of each slice a round. The first presents codes 4095 and 4094 alone,
+  // the second every kind of code, the third mostly 4095.
+  function automatic int mixed_code(int round, int row, int j, int w);
+    int overflows;
+    overflows = 1 + round % 3;
+    case (j)
+      0: return w < overflows ? OVERFLOW_CODE : w < overflows + 2 ? 4094 : -1;
+      1: case (w)
+           0: return OVERFLOW_CODE;
+           1: return 4094;
+           2: return 0;
+           default: return mapping_rows[row][4];
+         endcase
+      default: return w < 3 ? OVERFLOW_CODE : w == 3 ? mapping_rows[row][4] : -1;
+    endcase
+  endfunction
+
+  task automatic overflow_mappings();
+    int rows [SLICES];
+    int code;
+    int m;
+    for (int round = 0; round <= MAPPINGS / SLICES; round++) begin
+      for (int p = 0; p < SLICES; p++) begin
+        rows[p] = round == 0 ? 0 : SLICES*(round - 1) + (p + round) % SLICES;
+        write_mapping(p, rows[p]);
+        write_holdoff(p, 1 + p % 2, 2 + round % 3);
+      end
+      settle();
+      for (int w = 0; w < 5; w++) begin
+        for (int p = 0; p < SLICES; p++)
+          for (int j = 0; j < 3; j++) begin
+            code = mixed_code(round, rows[p], j, w);
+            if (code < 0) continue;
+            m = SLICE_MACROPIXELS*p + (round + 3*j) % SLICE_MACROPIXELS;
+            overflow_word(m, (5*round + 3*j + 7*w + p) % SUBPIXELS, code, row_bin(rows[p], code));
+          end
+        ticks(4);
+      end
+      finish_overflow_frame($sformatf("mapping round %0d", round));
+    end
+  endtask
+
+  // Words of code 4095 from masked, disabled and held-off subpixels
+  task automatic overflow_masked();
+    int m;
+    int s;
+    int c;
+    int k;
+    int recharges [2] = '{3, 25};
+    int counts [2] = '{20, 6};
+    logic [15:0] around;
+    for (int p = 0; p < SLICES; p++) write_mapping(p, 0);
+
+    // static mask and disabled macropixel
+    for (int p = 0; p < SLICES; p++)
+      write_reg(slice_address(p, 8 + 1), 16'(1 << (5*p + 3) % SUBPIXELS));
+    holdoff_all(3, 31, 8'hFB);
+    c = next_edge();
+    for (int p = 0; p < SLICES; p++) begin
+      m = SLICE_MACROPIXELS*p + 1;
+      s = (5*p + 3) % SUBPIXELS;
+      overflow_word(m, s, OVERFLOW_CODE, -1);
+      expect_lone_word(m, s, c, 3, 31, 16'(1 << s));
+      m = SLICE_MACROPIXELS*p + 2;
+      s = (6*p + 5) % SUBPIXELS;
+      around = neighbour_mask(s);
+      overflow_word(m, s, OVERFLOW_CODE, -1);
+      for (int i = 0; i < grid_subpixels; i++)
+        if (around[i]) expect_low(m, i, c + 1, c + 31);
+        else expect_high(m, i, c + 31, c + 33);
+    end
+    for (int p = 0; p < SLICES; p++) write_reg(slice_address(p, 4), 16'h00FF);
+    settle();
+    ticks(TIMER_MAX + 4);
+    for (int p = 0; p < SLICES; p++) write_reg(slice_address(p, 8 + 1), 16'h0000);
+    settle();
+
+    // own recharge running
+    holdoff_all(10, 6);
+    c = next_edge();
+    for (int p = 0; p < SLICES; p++) begin
+      m = SLICE_MACROPIXELS*p + 3;
+      overflow_word(m, pair_first[(m + m / 8) % 8], 100, 3);
+    end
+    ticks(4);
+    for (int p = 0; p < SLICES; p++) begin
+      m = SLICE_MACROPIXELS*p + 3;
+      s = pair_first[(m + m / 8) % 8];
+      around = neighbour_mask(s);
+      overflow_word(m, s, OVERFLOW_CODE, -1);
+      expect_low(m, s, c + 1, c + 4 + 10);
+      for (int i = 0; i < grid_subpixels; i++)
+        if (around[i]) expect_low(m, i, c + 1, c + 4 + 6);
+    end
+    ticks(TIMER_MAX + 4);
+
+    // held off by a neighbour, then ended early and extended by its own win
+    for (int round = 0; round < 2; round++) begin
+      holdoff_all(recharges[round], counts[round]);
+      c = next_edge();
+      for (int p = 0; p < SLICES; p++) begin
+        m = SLICE_MACROPIXELS*p + 4 + round;
+        k = (m + m / 8) % 8;
+        if (round == 0) overflow_word(m, pair_first[k], 7, 0);
+        else overflow_word(m, pair_first[k], OVERFLOW_CODE, -1);
+      end
+      ticks(4);
+      for (int p = 0; p < SLICES; p++) begin
+        m = SLICE_MACROPIXELS*p + 4 + round;
+        k = (m + m / 8) % 8;
+        overflow_word(m, pair_second[k], OVERFLOW_CODE, -1);
+        expect_low(m, pair_second[k], c + 1, c + 4 + recharges[round]);
+        if (round == 0) begin
+          expect_low(m, pair_first[k], c + 1, c + 3);
+          expect_low(m, pair_first[k], c + 5, c + 4 + counts[round]);
+        end else expect_low(m, pair_first[k], c + 1, c + recharges[round]);
+      end
+      ticks(2*TIMER_MAX + 4);
+    end
+
+    // every win above counts, at threshold 0
+    for (int p = 0; p < SLICES; p++) write_reg(slice_address(p, 2), 16'h0000);
+    finish_overflow_frame("masked and held-off words");
+  endtask
+
+  // Hot masks from words of code 4095, and a hot subpixel's own word of code 4095
+  task automatic overflow_hot();
+    int m;
+    int s;
+    int c;
+    logic [15:0] hot;
+    for (int p = 0; p < SLICES; p++) write_reg(slice_address(p, 2), 16'h0001);
+    holdoff_all(0, 0);
+    for (int w = 0; w < 2; w++) begin
+      for (int p = 0; p < SLICES; p++) begin
+        m = SLICE_MACROPIXELS*p + 5;
+        overflow_word(m, (3*p + 2) % SUBPIXELS, OVERFLOW_CODE, -1);
+        overflow_word(m + 1, (3*p + 11) % SUBPIXELS, 50, 1);
+        if (w == 0) overflow_word(m + 2, (3*p + 7) % SUBPIXELS, OVERFLOW_CODE, -1);
+      end
+      ticks(4);
+    end
+    finish_overflow_frame("hot masks from code 4095");
+
+    for (int p = 0; p < SLICES; p++) write_reg(slice_address(p, 2), 16'h0000);
+    holdoff_all(2, 5);
+    c = next_edge();
+    for (int p = 0; p < SLICES; p++) begin
+      m = SLICE_MACROPIXELS*p + 5;
+      s = (3*p + 2) % SUBPIXELS;
+      overflow_word(m, s, OVERFLOW_CODE, -1);
+      expect_lone_word(m, s, c, 2, 5, 16'(1 << s));
+    end
+    ticks(TIMER_MAX + 4);
+    finish_overflow_frame("hot subpixel with code 4095");
+
+    for (int p = 0; p < SLICES; p++) write_reg(slice_address(p, 2), 16'h00FF);
+    finish_overflow_frame("hot masks cleared");
+  endtask
+
+  // Shots at the laser period with about a fifth of the words at code 4095
+  task automatic overflow_shots();
+    int rows [SLICES] = '{0, 0, 1, 11};
+    int scheduled [SLICES];
+    longint lost;
+    for (int p = 0; p < SLICES; p++) begin
+      write_mapping(p, rows[p]);
+      write_holdoff(p, 3, 4);
+      scheduled[p] = overflow_scheduled[p];
+    end
+    settle();
+    lost = counted_words - drained_total;
+    by_hand = 0;
+    overflow_percent = 20;
+    array_mode = ARRAY_RANDOM;
+    full_frame_check = 1;
+    measure_lasers = 1;
+    max_laser_gap = 0;
+    last_laser_accept = LONG_AGO;
+    for (int shot = 0; shot < 48; shot++) laser_shot(48);
+    measure_lasers = 0;
+    settle();
+    array_mode = ARRAY_OFF;
+    overflow_percent = 0;
+    for (int p = 0; p < SLICES; p++) drops_expected[p] += overflow_scheduled[p] - scheduled[p];
+    finish_overflow_frame("shots");
+    by_hand = 1;
+    full_frame_check = 0;
+
+    for (int p = 0; p < SLICES; p++) scheduled[p] = overflow_scheduled[p] - scheduled[p];
+    $display("shots: laser period %0d cycles, %0d words of code 4095, %0d updates lost", max_laser_gap,
+             scheduled[0] + scheduled[1] + scheduled[2] + scheduled[3], counted_words - drained_total - lost);
+    if (max_laser_gap != 48) fail($sformatf("shots came %0d cycles apart, not 48", max_laser_gap));
+    if (counted_words - drained_total != lost)
+      fail($sformatf("%0d updates of the shots were lost", counted_words - drained_total - lost));
+  endtask
+
+  // DROP_COUNT of every slice through 65,535 with words of code 4095 alone
+  int target_steps [4] = '{COUNT_MAX - 40, COUNT_MAX - 1, COUNT_MAX, COUNT_MAX + 2};
+
+  task automatic overflow_saturation();
+    int target;
+    int m;
+    for (int p = 0; p < SLICES; p++) write_mapping(p, 0);
+    holdoff_all(0, 0);
+    foreach (target_steps[k]) begin
+      target = target_steps[k];
+      while (drops_expected[0] < target || drops_expected[1] < target || drops_expected[2] < target ||
+             drops_expected[3] < target) begin
+        for (int p = 0; p < SLICES; p++)
+          for (int half = 0; half < 2; half++) begin
+            if (drops_expected[p] >= target) continue;
+            m = SLICE_MACROPIXELS*p + 4*half + cycle % 4;
+            overflow_word(m, (cycle + p) % SUBPIXELS, OVERFLOW_CODE, -1);
+          end
+        tick();
+      end
+      if (k == 0) continue;
+      if (k == 3) begin
+        ticks(4);
+        for (int p = 0; p < SLICES; p++) overflow_word(SLICE_MACROPIXELS*p + 7, p, 4094, 127);
+        ticks(4);
+      end
+      finish_overflow_frame($sformatf("saturation step %0d", k));
+    end
+  endtask
+
+  // Each macropixel at its fastest rate, its neighbours on adjacent edges, in both orders and
+  // across queues and slices. Codes 4094 and 4095 alternate, with 4095 and then 4094 on the
+  // bus between words. Both codes fall in bin 127 at row 0, so a flag taken from the edge
+  // before or after the word moves a count between bin 127 and DROP_COUNT.
+  localparam int RATE_WORDS = 8;
+
+  task automatic overflow_neighbours();
+    int start [SLICE_MACROPIXELS] = '{0, 1, 2, 3, 3, 2, 1, 0};
+    int m;
+    int w;
+    int code;
+    for (int p = 0; p < SLICES; p++) write_mapping(p, 0);
+    holdoff_all(0, 0);
+    for (int k = 0; k < 4*RATE_WORDS; k++) begin
+      foreach (idle_code[i]) idle_code[i] = k < 2*RATE_WORDS ? OVERFLOW_CODE : 4094;
+      for (int p = 0; p < SLICES; p++)
+        for (int j = 0; j < SLICE_MACROPIXELS; j++) begin
+          if (k < start[j] || (k - start[j]) % 4 != 0) continue;
+          w = (k - start[j]) / 4;
+          m = SLICE_MACROPIXELS*p + j;
+          code = (j + w + p) % 2 == 1 ? OVERFLOW_CODE : 4094;
+          overflow_word(m, (3*j + 5*w + p) % SUBPIXELS, code, code == OVERFLOW_CODE ? -1 : 127);
+        end
+      tick();
+    end
+    ticks(4);
+    foreach (idle_code[i]) idle_code[i] = -1;
+    finish_overflow_frame("neighbouring macropixels");
+  endtask
+
+  // Shot words as late as the guard allows, a FRAME right behind the LASER_FIRE and the
+  // DROP_COUNT reads right behind the FRAME. Every drop of the ended frame must be in them.
+  task automatic overflow_frame_edge();
+    int percents [2] = '{100, 30};
+    int scheduled [SLICES];
+    int address;
+    int words;
+    for (int p = 0; p < SLICES; p++) write_mapping(p, 0);
+    holdoff_all(0, 0);
+    foreach (percents[round]) begin
+      for (int p = 0; p < SLICES; p++) scheduled[p] = overflow_scheduled[p];
+      wait_for_arm(previous_laser, 48);
+      while (cycle < next_laser_push) tick();
+      wait_link();
+      overflow_percent = percents[round];
+      array_mode = ARRAY_LATEST;
+      send(LASER_FIRE);
+      send(FRAME);
+      for (int p = 0; p < SLICES; p++) begin
+        read_value.delete(int'(slice_address(p, 5)));
+        read_reg(slice_address(p, 5));
+      end
+      previous_laser = laser_count;
+      while (laser_count == previous_laser || laser_arm[previous_laser % 4096] < 0) tick();
+      ticks(2);
+      array_mode = ARRAY_OFF;
+      overflow_percent = 0;
+      quiet();
+      next_laser_push = cycle;
+
+      words = 0;
+      for (int p = 0; p < SLICES; p++) begin
+        words += overflow_scheduled[p] - scheduled[p];
+        drops_expected[p] += overflow_scheduled[p] - scheduled[p];
+        address = int'(slice_address(p, 5));
+        if (!read_value.exists(address)) fail($sformatf("frame edge %0d: no DROP_COUNT response from slice %0d", round, p));
+        else if (int'(read_value[address]) != saturate(drops_expected[p], COUNT_MAX))
+          fail($sformatf("frame edge %0d: DROP_COUNT of slice %0d behind the FRAME reads %0d, expected %0d", round, p,
+                         read_value[address], saturate(drops_expected[p], COUNT_MAX)));
+      end
+      $display("frame edge %0d: %0d words of code 4095 at the latest edge of the shot", round, words);
+    end
+  endtask
+
+  // Words from two edges before the reset reaches rst_n to three edges after, so that one is
+  // captured just before the slices' reset rises and mapped just after. Code 4095 stays on
+  // the bus through reset and clear, with ignored words of code 4095, and the first words
+  // that must be accepted come 8 edges after cmd_ready rises.
+  task automatic overflow_reset();
+    int release_at;
+    int start;
+    for (int p = 0; p < SLICES; p++) write_mapping(p, 0);
+    holdoff_all(0, 0);
+    foreach (idle_code[i]) idle_code[i] = OVERFLOW_CODE;
+    for (int k = -2; k <= 3; k++) begin
+      if (k == 0) begin
+        rst_n = 1'b0;
+        link_q.delete();
+      end
+      for (int p = 0; p < SLICES; p++) inject(SLICE_MACROPIXELS*p + k + 2, p, p % 2 == 1 ? 4094 : OVERFLOW_CODE, 1'b0);
+      tick();
+    end
+    ticks(4);
+    rst_n = 1'b1;
+    release_at = next_edge();
+    foreach (drops_expected[p]) drops_expected[p] = 0;
+    foreach (wins_expected[i]) wins_expected[i] = 0;
+    foreach (bin_expected[i]) bin_expected[i] = 0;
+
+    // ignored words in the clear
+    while (next_edge() < release_at + CLEAR_CYCLES - 8) begin
+      for (int m = 0; m < MACROPIXELS; m++)
+        if ((next_edge() - release_at) % 4 == m % 4) inject(m, m % SUBPIXELS, OVERFLOW_CODE, 1'b0);
+      tick();
+    end
+
+    start = cycle;
+    while (rise_edge < 0 || next_edge() < rise_edge + LIVE_MARGIN) begin
+      tick();
+      if (cycle - start > READY_BOUND) begin
+        fail("readout did not become live after reset");
+        return;
+      end
+    end
+    for (int p = 0; p < SLICES; p++) begin
+      overflow_word(SLICE_MACROPIXELS*p, 1, 5, 5);
+      overflow_word(SLICE_MACROPIXELS*p + 1, 2, OVERFLOW_CODE, -1);
+      overflow_word(SLICE_MACROPIXELS*p + 2, 3, 4094, -1);
+    end
+    ticks(4);
+    for (int p = 0; p < SLICES; p++) begin
+      overflow_word(SLICE_MACROPIXELS*p, 1, OVERFLOW_CODE, -1);
+      overflow_word(SLICE_MACROPIXELS*p + 1, 2, 127, 127);
+    end
+    ticks(4);
+    foreach (idle_code[i]) idle_code[i] = -1;
+    finish_overflow_frame("first words after reset");
+  endtask
+
+  task automatic test_overflow();
+    reset_dut(4);
+    test_name = "overflow";
+    cycle_limit = cycle + 120000;
+    foreach (drops_expected[p]) drops_expected[p] = 0;
+    foreach (wins_expected[i]) wins_expected[i] = 0;
+    foreach (bin_expected[i]) bin_expected[i] = 0;
+    for (int p = 0; p < SLICES; p++) write_reg(slice_address(p, 4), 16'h00FF);
+    settle();
+    overflow_mappings();
+    overflow_masked();
+    overflow_hot();
+    overflow_shots();
+    overflow_neighbours();
+    overflow_frame_edge();
+    overflow_saturation();
+    overflow_reset();
+  endtask
+
   // MAIN
   initial begin : main
     string test;
@@ -2729,6 +3292,11 @@
       "enables": test_enables();
       "reset": test_reset();
       "bins": run_case("bins");
+      "overflow": begin
+        run_case("bins");
+        test_overflow();
+      end
+      "overflow_steps": test_overflow();
       "commands": run_case("commands");
       "forwarding": run_case("forwarding");
       "saturation": test_saturation();
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-22 12:53:13.468096125 +0000
+++ b/tests/cases/README.rst	2026-12-22 15:45:18.767698921 +0000
@@ -42,7 +42,8 @@
 ====================  ==========================  ===============================================
 Case                  Run                         Content
 ====================  ==========================  ===============================================
-``bins``              ``+test=bins``              Both range ends and every bin width, drops
+``bins``              ``+test=bins``,             Both range ends and every bin width, drops,
+                      ``+test=overflow``          code 4095 dropped at every mapping
 ``commands``          ``+test=commands``          Every register, malformed headers (each address
                                                   bit of LASER_FIRE and FRAME alone), data words
                                                   that look like headers, read-only writes
diff -ruN a/tests/cases/bins.hist.hex b/tests/cases/bins.hist.hex
--- a/tests/cases/bins.hist.hex	2026-12-22 12:53:13.468684887 +0000
+++ b/tests/cases/bins.hist.hex	2026-12-22 15:35:48.636053526 +0000
@@ -1381,7 +1381,7 @@
 00000000
 00000000
 00000000
-00010000
+00000000
 00000000
 00000000
 00000000
@@ -2891,7 +2891,7 @@
 00000000
 00000000
 00000000
-00010000
+00000000
 00000001
 00000000
 00000000
@@ -3019,7 +3019,7 @@
 00000000
 00000000
 00000000
-00010000
+00000000
 00000000
 00000000
 00000000
@@ -3533,7 +3533,7 @@
 00000000
 00000000
 00000000
-00010000
+00000000
 00000000
 00000000
 00000000
@@ -3597,9 +3597,8 @@
 00000000
 00000000
 00000000
-00010000
+00000000
 c0010000
-00000001
 00000000
 00000000
 00000000
@@ -3791,7 +3790,8 @@
 00000000
 00000000
 00000000
-00000001
+00000000
+00000000
 00000000
 00000000
 00000000
@@ -6024,7 +6024,7 @@
 00000000
 00000000
 00000000
-00000001
+00000000
 00000000
 00000000
 00000000
diff -ruN a/tests/cases/bins.resp.hex b/tests/cases/bins.resp.hex
--- a/tests/cases/bins.resp.hex	2026-12-22 12:53:13.469038396 +0000
+++ b/tests/cases/bins.resp.hex	2026-12-22 15:35:48.636539717 +0000
@@ -10,7 +10,7 @@
 04000080
 0105001a
 0205001c
-03050018
+03050019
 04050017
 01010004
 010007ff
@@ -21,9 +21,9 @@
 04010005
 04000fff
 0105002f
-0205001c
-0305001a
-04050031
+0205001e
+0305001d
+04050033
 01010001
 01000010
 02010000
@@ -33,6 +33,6 @@
 04010005
 040003ff
 01050048
-02050037
-0305002e
-04050038
+02050039
+03050031
+0405003b
