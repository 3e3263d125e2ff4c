diff -ruN -x __pycache__ a/model/tdc_model.py b/model/tdc_model.py
--- a/model/tdc_model.py	2026-12-21 02:02:24.870609571 +0000
+++ b/model/tdc_model.py	2026-12-21 03:43:21.048089951 +0000
@@ -12,6 +12,8 @@
 BANKS = 8
 BANK_MACROPIXELS = 4
 HOT_COUNT_MAX = (1 << 8) - 1
+TIMER_MAX = (1 << 5) - 1
+GRID_SIDE = 4
 COUNT_MAX = 0xFFFF
 FRAME_NUMBER_MODULO = 8192
 
@@ -38,6 +40,15 @@
     return ((slice_index + 1) << 8) | offset
 
 
+def grid_neighbours(subpixel):
+    row, column = divmod(subpixel, GRID_SIDE)
+    places = [(row - 1, column), (row, column - 1), (row, column + 1), (row + 1, column)]
+    return [GRID_SIDE * r + c for r, c in places if 0 <= r < GRID_SIDE and 0 <= c < GRID_SIDE]
+
+
+NEIGHBOURS = [grid_neighbours(subpixel) for subpixel in range(SUBPIXELS)]
+
+
 def saturate(value, maximum):
     return value if value < maximum else maximum
 
@@ -47,7 +58,8 @@
         self.range_offset = 0
         self.bin_width = 0
         self.hot_threshold = HOT_COUNT_MAX
-        self.holdoff = 0
+        self.recharge = 0
+        self.neighbour = 0
         self.enable = 0
         self.drop_count = 0
         self.static_mask = [0] * SLICE_MACROPIXELS
@@ -57,7 +69,8 @@
 
 class Readout:
     """Transaction model of the readout: link packets and winner words in the order
-    in which they take effect, with the stream words that they produce."""
+    in which they take effect, with the stream words that they produce. The subpixel
+    timers alone are kept edge by edge, and only where the caller steps them."""
 
     def __init__(self):
         self.reset()
@@ -72,6 +85,9 @@
         self.write_address = None
         self.histogram_words = []
         self.responses = []
+        self.timers = [[0] * SUBPIXELS for _ in range(MACROPIXELS)]
+        self.running = set()
+        self.loads = []
 
     # LINK
     def command(self, word):
@@ -114,7 +130,7 @@
         if offset == HOT_THRESHOLD:
             return block.hot_threshold
         if offset == HOLDOFF:
-            return block.holdoff
+            return block.recharge | (block.neighbour << 8)
         if offset == MACROPIXEL_ENABLE:
             return block.enable
         if offset == DROP_COUNT:
@@ -138,7 +154,8 @@
         elif offset == HOT_THRESHOLD:
             block.hot_threshold = data & HOT_COUNT_MAX
         elif offset == HOLDOFF:
-            block.holdoff = data & 0x1F
+            block.recharge = data & TIMER_MAX
+            block.neighbour = (data >> 8) & TIMER_MAX
         elif offset == MACROPIXEL_ENABLE:
             block.enable = data & 0xFF
         elif STATIC_MASK <= offset < STATIC_MASK + SLICE_MACROPIXELS:
@@ -148,6 +165,7 @@
     def win(self, macropixel, subpixel, code):
         block = self.slices[macropixel // SLICE_MACROPIXELS]
         local = macropixel % SLICE_MACROPIXELS
+        self.loads.append((macropixel, subpixel, block.recharge, block.neighbour))
         block.wins[local][subpixel] = saturate(block.wins[local][subpixel] + 1, HOT_COUNT_MAX)
         bin_index = None
         if code >= block.range_offset:
@@ -159,6 +177,43 @@
         counts[bin_index] = saturate(counts[bin_index] + 1, COUNT_MAX)
         return bin_index
 
+    # SUBPIXEL TIMERS
+    def edge(self):
+        """One edge: every running timer counts down, then the words sampled at the
+        edge before load their winners and the winners' neighbours."""
+        for macropixel in list(self.running):
+            timers = self.timers[macropixel]
+            for subpixel in range(SUBPIXELS):
+                if timers[subpixel]:
+                    timers[subpixel] -= 1
+            if not any(timers):
+                self.running.discard(macropixel)
+        loaded = set()
+        for macropixel, subpixel, recharge, neighbour in self.loads:
+            assert macropixel not in loaded, "two words of macropixel %d at one edge" % macropixel
+            loaded.add(macropixel)
+            timers = self.timers[macropixel]
+            timers[subpixel] = recharge
+            for other in NEIGHBOURS[subpixel]:
+                timers[other] = max(neighbour, timers[other])
+            if any(timers):
+                self.running.add(macropixel)
+        self.loads = []
+
+    def idle(self):
+        return not self.running and not self.loads
+
+    def enables(self, macropixel):
+        block = self.slices[macropixel // SLICE_MACROPIXELS]
+        local = macropixel % SLICE_MACROPIXELS
+        if not (block.enable >> local) & 1:
+            return 0
+        mask = 0xFFFF & ~block.static_mask[local] & ~block.hot_mask[local]
+        for subpixel, timer in enumerate(self.timers[macropixel]):
+            if timer:
+                mask &= ~(1 << subpixel)
+        return mask
+
     # FRAME EVENT AND DRAIN
     def frame(self):
         for block in self.slices:
@@ -187,6 +242,7 @@
 OPERATION_SETTLE = 0x4
 OPERATION_QUIET = 0x5
 OPERATION_READY = 0x6
+OPERATION_ENABLES = 0x7
 
 READY_HIGH = 0
 READY_RANDOM = 1
@@ -194,7 +250,10 @@
 
 class Stimulus:
     """Builds a test case for the testbench and runs it through the model. Time is
-    tracked as a lower bound, which is enough to keep the array's word spacing."""
+    tracked as a lower bound, which is enough to keep the array's word spacing. It is
+    exact across waits and words alone, so the timers are known until a link word,
+    settle or ready change meets a running timer, and known again once the model's
+    timers, which then run late, have all reached 0."""
 
     def __init__(self, name):
         self.name = name
@@ -202,14 +261,30 @@
         self.operations = []
         self.time = 0
         self.last_win = [-100] * MACROPIXELS
+        self.timers_known = True
+        self.settled = True
 
     def op(self, kind, value=0):
         self.operations.append((kind << 28) | value)
 
+    def lose_time(self):
+        if not self.model.idle():
+            self.timers_known = False
+
+    def step(self, edges):
+        for _ in range(min(edges, TIMER_MAX + 2)):
+            if self.model.idle():
+                break
+            self.model.edge()
+        if self.model.idle():
+            self.timers_known = True
+
     def link(self, *words):
         for word in words:
             self.op(OPERATION_LINK, word & 0xFFFF)
             self.model.command(word)
+        self.lose_time()
+        self.settled = False
 
     def write(self, address, data):
         self.link((OP_REG_WRITE << 12) | address, data)
@@ -227,15 +302,26 @@
         if cycles > 0:
             self.op(OPERATION_WAIT, cycles)
             self.time += cycles
+            self.step(cycles)
 
     def settle(self):
         self.op(OPERATION_SETTLE)
+        self.lose_time()
+        self.settled = True
 
     def quiet(self):
         self.op(OPERATION_QUIET)
+        self.lose_time()
+        self.settled = True
 
     def ready(self, mode, percent=100):
         self.op(OPERATION_READY, (mode << 16) | percent)
+        self.lose_time()
+
+    def enables(self, macropixel):
+        """Checks the macropixel's pix_enable as it stands after the last edge."""
+        assert self.timers_known and self.settled
+        self.op(OPERATION_ENABLES, (macropixel << 23) | self.model.enables(macropixel))
 
     def wins(self, words):
         """Presents (macropixel, subpixel, code) words in one cycle."""
@@ -246,6 +332,7 @@
             used.add(macropixel)
             earliest = max(earliest, self.last_win[macropixel] + 4)
         self.wait(earliest - self.time)
+        self.step(1)
         for number, (macropixel, subpixel, code) in enumerate(words):
             last = 1 if number == len(words) - 1 else 0
             self.op(OPERATION_WIN, (macropixel << 23) | (subpixel << 19) | (last << 18) | (code & 0xFFF))
@@ -581,7 +668,90 @@
     return stim
 
 
-CASES = [case_bins, case_commands, case_forwarding, case_hot_threshold, case_hot_behind_frame]
+def case_neighbours(rng):
+    stim = Stimulus("neighbours")
+
+    # HOLDOFF read-back
+    for slice_index in range(SLICES):
+        address = slice_address(slice_index, HOLDOFF)
+        for value in (0x1F00, 0xFFFF, 0xE0E0, 0x0100 << slice_index, rng.randrange(0x10000)):
+            stim.write(address, value)
+            stim.read(address)
+    stim.quiet()
+
+    # Counts, masks and mapping per slice, with drops in slice 1
+    plan = [(0, 5), (3, 9), (12, 4), (2, 31)]
+    watched = [1, 10, 21, 30]
+    for slice_index, (recharge, neighbour) in enumerate(plan):
+        stim.write(slice_address(slice_index, HOLDOFF), (neighbour << 8) | recharge)
+        stim.write(slice_address(slice_index, MACROPIXEL_ENABLE), 0xFF)
+        stim.write(slice_address(slice_index, STATIC_MASK + watched[slice_index] % 8), 0x0421 << slice_index)
+        configure_mapping(stim, slice_index, 0x800 if slice_index == 1 else 0, 4 if slice_index == 1 else 5)
+    stim.write(slice_address(0, HOT_THRESHOLD), 0)
+    stim.settle()
+
+    def check_until_idle(macropixels):
+        for _ in range(TIMER_MAX + 2):
+            stim.wait(1)
+            for macropixel in macropixels:
+                stim.enables(macropixel)
+            if stim.model.idle():
+                break
+
+    # Lone words
+    for subpixel in range(SUBPIXELS):
+        stim.wins([(macropixel, (subpixel + 5 * index) % SUBPIXELS, rng.randrange(0x1000))
+                   for index, macropixel in enumerate(watched)])
+        check_until_idle(watched)
+
+    # Words 4 to 7 cycles apart
+    def overlapping(count, macropixels):
+        due = {macropixel: stim.time + rng.randrange(4) for macropixel in macropixels}
+        for _ in range(count):
+            now = min(due.values())
+            stim.wait(now - stim.time)
+            ready = [macropixel for macropixel in macropixels if due[macropixel] == now]
+            stim.wins([(macropixel, rng.randrange(SUBPIXELS), rng.randrange(0x1000)) for macropixel in ready])
+            for macropixel in ready:
+                due[macropixel] = now + 4 + rng.randrange(4)
+            gap = min(due.values()) - stim.time
+            for _ in range(gap):
+                stim.wait(1)
+                for macropixel in watched:
+                    stim.enables(macropixel)
+        check_until_idle(watched)
+
+    overlapping(120, watched)
+
+    # Only winners turn hot
+    for subpixel in (5, 10):
+        stim.wins([(3, subpixel, 0x100), (4, 15 - subpixel, 0x101)])
+        stim.wait(4)
+    stim.wait(40)
+    stim.frame()
+    stim.settle()
+    for macropixel in (1, 3, 4):
+        stim.read(slice_address(0, HOT_MASK + macropixel))
+    stim.settle()
+
+    # Hot winners, then NEIGHBOUR at 0 in slices 0 and 2
+    stim.wins([(3, 5, 0x200), (4, 10, 0x201)])
+    check_until_idle([3, 4])
+    stim.write(slice_address(0, HOLDOFF), 0x0004)
+    stim.write(slice_address(2, HOLDOFF), 0x0006)
+    stim.settle()
+    overlapping(80, watched)
+    stim.wait(40)
+    stim.frame()
+    stim.settle()
+    for slice_index in range(SLICES):
+        stim.read(slice_address(slice_index, DROP_COUNT))
+        stim.read(slice_address(slice_index, HOLDOFF))
+    stim.quiet()
+    return stim
+
+
+CASES = [case_bins, case_commands, case_forwarding, case_hot_threshold, case_hot_behind_frame, case_neighbours]
 
 
 def write_cases(directory):
@@ -621,7 +791,12 @@
     model.write(slice_address(1, BIN_WIDTH), 7)
     expect("bin width 7 stored as 5", model.read(slice_address(1, BIN_WIDTH)), 5)
     model.write(slice_address(1, HOLDOFF), 0xFFFF)
-    expect("HOLDOFF 12:8 read 0", model.read(slice_address(1, HOLDOFF)), 0x1F)
+    expect("HOLDOFF all ones", model.read(slice_address(1, HOLDOFF)), 0x1F1F)
+    model.write(slice_address(1, HOLDOFF), 0xE0E0)
+    expect("HOLDOFF unused bits", model.read(slice_address(1, HOLDOFF)), 0)
+    model.write(slice_address(2, HOLDOFF), 0x1F00)
+    expect("NEIGHBOUR alone", model.read(slice_address(2, HOLDOFF)), 0x1F00)
+    expect("NEIGHBOUR per slice", model.read(slice_address(3, HOLDOFF)), 0)
 
     # Saturation
     model = Readout()
@@ -664,6 +839,129 @@
     expect("frame number", model.read(0x003), 1)
     expect("status half", model.read(0x002), 3)
 
+    # Neighbour table
+    expect("neighbours of the corners", [NEIGHBOURS[s] for s in (0, 3, 12, 15)], [[1, 4], [2, 7], [8, 13], [11, 14]])
+    expect("neighbours on the sides", [NEIGHBOURS[s] for s in (1, 4, 7, 14)], [[0, 2, 5], [0, 5, 8], [3, 6, 11], [10, 13, 15]])
+    expect("neighbours inside", [NEIGHBOURS[s] for s in (5, 6, 9, 10)],
+           [[1, 4, 6, 9], [2, 5, 7, 10], [5, 8, 10, 13], [6, 9, 11, 14]])
+    expect("neighbour pairs", sum(len(n) for n in NEIGHBOURS), 48)
+    expect("neighbours are mutual", all(s in NEIGHBOURS[n] for s in range(SUBPIXELS) for n in NEIGHBOURS[s]), True)
+    expect("row ends apart", [n in NEIGHBOURS[n - 1] for n in (4, 8, 12)], [False, False, False])
+
+    # Hold-off of a lone win: word at edge c = 0, so timers are after edge k once k edges have run
+    def edges(model, count):
+        trace = []
+        for _ in range(count):
+            model.edge()
+            trace.append(model.enables(5))
+        return trace
+
+    def low_edges(trace, subpixel):
+        return [k + 1 for k, mask in enumerate(trace) if not (mask >> subpixel) & 1]
+
+    model = Readout()
+    model.write(slice_address(0, MACROPIXEL_ENABLE), 0xFF)
+    model.write(slice_address(0, HOLDOFF), (5 << 8) | 3)
+    model.win(5, 6, 0)
+    trace = edges(model, 10)
+    expect("winner low after edges 1 to R", low_edges(trace, 6), [1, 2, 3])
+    expect("neighbour low after edges 1 to N", [low_edges(trace, s) for s in (2, 5, 7, 10)], [[1, 2, 3, 4, 5]] * 4)
+    expect("others untouched", [low_edges(trace, s) for s in (1, 3, 9, 11, 14)], [[]] * 5)
+    expect("hold-off is no win", model.slices[0].wins[5][2], 0)
+
+    model = Readout()
+    model.write(slice_address(0, MACROPIXEL_ENABLE), 0xFF)
+    model.write(slice_address(0, HOLDOFF), 4 << 8)
+    model.win(5, 0, 0)
+    trace = edges(model, 6)
+    expect("recharge 0 still holds off", [low_edges(trace, s) for s in (0, 1, 4)], [[], [1, 2, 3, 4], [1, 2, 3, 4]])
+    expect("other macropixels apart", model.timers[4][15] + model.timers[6][0], 0)
+
+    # Larger count: a first word at edge 0, a second at edge 4 whose neighbour is the first winner
+    def second_word(recharge, neighbour, first, second, first_neighbour=None):
+        model = Readout()
+        model.write(slice_address(0, MACROPIXEL_ENABLE), 0xFF)
+        model.write(slice_address(0, HOLDOFF), (neighbour << 8) | recharge)
+        if first_neighbour is not None:
+            model.write(slice_address(0, HOLDOFF), (first_neighbour << 8) | recharge)
+        model.win(5, first, 0)
+        trace = edges(model, 4)
+        model.write(slice_address(0, HOLDOFF), (neighbour << 8) | recharge)
+        model.win(5, second, 0)
+        return trace + edges(model, 40)
+
+    trace = second_word(20, 6, 5, 6)
+    expect("own recharge larger", low_edges(trace, 5)[-1], 20)
+    trace = second_word(8, 12, 5, 6)
+    expect("N larger than own recharge", low_edges(trace, 5)[-1], 4 + 12)
+    trace = second_word(0, 10, 1, 9)
+    expect("N larger than earlier hold-off", low_edges(trace, 5)[-1], 4 + 10)
+    trace = second_word(0, 3, 1, 9, first_neighbour=31)
+    expect("earlier hold-off larger", low_edges(trace, 5)[-1], 31)
+    for neighbour, last in ((15, 20), (16, 20), (17, 21)):
+        trace = second_word(20, neighbour, 5, 6)
+        expect("T' 16 against N %d" % neighbour, low_edges(trace, 5)[-1], last)
+
+    # A held-off subpixel that wins takes RECHARGE, shorter or longer
+    trace = second_word(3, 20, 1, 5)
+    expect("win ends the hold-off", low_edges(trace, 5)[-1], 4 + 3)
+    trace = second_word(25, 6, 1, 5)
+    expect("win extends the hold-off", low_edges(trace, 5)[-1], 4 + 25)
+
+    # Masked and disabled subpixels hold off and are held off
+    model = Readout()
+    model.write(slice_address(0, MACROPIXEL_ENABLE), 0xFF)
+    model.write(slice_address(0, STATIC_MASK + 5), 1 << 9)
+    model.write(slice_address(0, HOLDOFF), 7 << 8)
+    model.write(slice_address(0, RANGE_OFFSET), 100)
+    model.win(5, 9, 0)
+    model.edge()
+    model.write(slice_address(0, STATIC_MASK + 5), 0)
+    trace = [model.enables(5)] + edges(model, 9)
+    expect("masked and dropped word holds off", [low_edges(trace, s) for s in (5, 8, 10, 13)], [list(range(1, 8))] * 4)
+    expect("dropped word counted", model.read(slice_address(0, DROP_COUNT)), 1)
+    model.write(slice_address(0, MACROPIXEL_ENABLE), 0)
+    model.win(5, 2, 150)
+    model.edge()
+    expect("disabled neighbour loads", [model.timers[5][s] for s in (1, 3, 6)], [7] * 3)
+    model.write(slice_address(0, MACROPIXEL_ENABLE), 0xFF)
+    trace = [model.enables(5)] + edges(model, 9)
+    expect("disabled word holds off", [low_edges(trace, s) for s in (1, 3, 6)], [list(range(1, 8))] * 3)
+
+    # NEIGHBOUR at 0 keeps the frozen rule, edge for edge
+    rng = random.Random(7)
+    model = Readout()
+    timers = [[0] * SUBPIXELS for _ in range(MACROPIXELS)]
+    last = [-4] * MACROPIXELS
+    for slice_index in range(SLICES):
+        model.write(slice_address(slice_index, MACROPIXEL_ENABLE), 0xFF)
+        model.write(slice_address(slice_index, HOLDOFF), 0xE000 | rng.randrange(32))
+    mismatches = 0
+    pending = []
+    for time in range(3000):
+        model.edge()
+        for macropixel in range(MACROPIXELS):
+            timers[macropixel] = [max(timer - 1, 0) for timer in timers[macropixel]]
+        for macropixel, subpixel in pending:
+            timers[macropixel][subpixel] = model.slices[macropixel // SLICE_MACROPIXELS].recharge
+        pending = []
+        for macropixel in range(MACROPIXELS):
+            if time - last[macropixel] >= 4 and rng.random() < 0.3:
+                subpixel = rng.randrange(SUBPIXELS)
+                model.win(macropixel, subpixel, rng.randrange(0x1000))
+                pending.append((macropixel, subpixel))
+                last[macropixel] = time
+        mismatches += sum(model.timers[m] != timers[m] for m in range(MACROPIXELS))
+    expect("N = 0 against the recharge timer alone", mismatches, 0)
+
+    # Reset ends every hold-off and clears NEIGHBOUR
+    model.write(slice_address(0, HOLDOFF), 31 << 8)
+    model.win(0, 5, 0)
+    model.edge()
+    model.reset()
+    expect("reset clears timers", sum(map(sum, model.timers)), 0)
+    expect("reset clears NEIGHBOUR", model.read(slice_address(0, HOLDOFF)), 0)
+
     for failure in failures:
         print("FAIL " + failure)
     print("model self-test %s" % ("failed" if failures else "passed"))
