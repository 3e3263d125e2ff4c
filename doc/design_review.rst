Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below came with a concrete failing case. The plan was then changed, and each finding has a test or a run that covers it. A second reading of the plan later added the cases marked R2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A winner word in the first cycle after reset is mapped and written while the bank clear sweep writes the same port, so an update is lost or a word stays uncleared.
     - High
     - The slices ignore winner words until the end of the clear reaches them through the control pipeline.
     - Bench run ``test=reset``
   * - DR-2
     - LASER_FIRE then FRAME one word later: the last shot's words are tagged with the next frame, and a range write behind the FRAME maps them with the new offset.
     - High
     - A FRAME executes only FRAME_GUARD cycles after the last LASER_FIRE, and the array's arm-to-word latency is bounded by that guard. Events reach all slices through pipelines of equal depth.
     - Bench run ``test=guard``
   * - DR-3
     - A write history that never ages forwards a stale count into a later frame (10 written where 1 was due).
     - High
     - The history compares the full word address with the frame bit, an entry is valid only for two cycles after its write, and the bank's clock gate stays open while any entry is valid.
     - Bench run ``test=forwarding``
   * - DR-4
     - The other bin of the same word two cycles later is read at the edge of the earlier write, which the memory model leaves undefined.
     - Medium
     - Whole words are forwarded on a word address match at distances 1 and 2, and whole words are written.
     - Bench run ``test=forwarding``
   * - DR-5
     - The drain takes about 2,260 cycles, not 2,100, so a 2,112-cycle frame is held and the laser period grows.
     - Medium
     - The plan states 2,300 cycles as the shortest frame that is never held, and a held FRAME holds the packets behind it.
     - Bench runs ``test=workload`` and ``test=overrun``
   * - DR-6
     - A one-cycle drop of ``m_axis_tready`` finds about 11 cleared words in flight with nowhere to go.
     - Medium
     - A 16-entry output buffer beside the stream pins, and a drain read is issued only against a free entry.
     - Bench run ``test=stream``
   * - DR-7
     - The SRAM pin map in the plan was wrong, and the address and mask pins carry a 0.04 ns transition limit that no cell meets at the slow corner.
     - Medium
     - The plan gives the real pin map, strong drivers sit in tapped rows within about 60 um of each pin group, and the pins are held to the SDC's limit as listed macro pins.
     - Placed top: drivers 16 to 26 um from their pins (run T6). Routed top: the address and mask pins, held to the SDC's 0.5 ns as listed macro pins, have at most 0.101 ns of slew at ss (sign-off electrical check, run T13); one data-in pin, ``u_bank0/u_sram/u_macro/din0[22]``, has 0.514 ns and is among the listed slew misses
   * - DR-8
     - The 1,088 ``pix_`` ports ran from the die pins to the slice pins with no top-level cell.
     - Medium
     - A two-row strip of top-level port buffers under the pins, each buffer under its pin.
     - Placed top with one buffer under each pin (run T6). Routed top: no pin of the strip is over a slew, capacitance or fanout limit (sign-off electrical check, run T13); flat winner-to-enable timing in the run record "Top closure: scan, clock tree and electrical rules"
   * - DR-9
     - At 50% utilization before scan, the slice lands near 70% after scan, tree, repair and the neighbour hold-off change, above what routes on met1 to met4.
     - Medium
     - The slice outline is set at 50% from the netlist after the scan-flop swap.
     - Slice routing: 57.0% after routing on met1 to met4 (run S5); the changed slice routes clean at 65.5% (run E6)
   * - DR-10
     - Tying the slice width to the SRAM column pitch forces a minimum slice area that a narrower counter breaks.
     - Low
     - The SRAM columns have their own pitch of at least 743.1 um.
     - Top floorplan check: 76.8 um between SRAM columns, 20.24 um slice channels
   * - R2-1
     - With one register stage per column, a hot threshold write right behind a FRAME reaches slice 3 before the frame event and changes the ended frame's hot mask.
     - High
     - Each slice has its own control pipeline of four stages that carries events and register accesses together, so every slice sees packets in link order.
     - Bench run ``test=guard``
   * - R2-2
     - Register reads during a drain, with no response storage, either hold the laser-fire packets behind them or lose the responses.
     - High
     - A response can go between any two stream words, up to 4 reads may be outstanding, and reads within that limit never hold the link.
     - Bench run ``test=stream``
   * - R2-3
     - The top's IR-drop check would leave out the four slices' current, which travels furthest.
     - Medium
     - The sign-off configuration gives each slice instance the power of its own workload run, and the side-channel straps are sized with it.
     - Top sign-off run, ir check: 0.71% (12.9 mV) with each slice instance at the 6.9 mW of its own run (T22); both levels added 0.72% (``make ir-sum`` on T22 and S8)

Late change
-----------

The neighbour hold-off changes the slice's architecture, so it was reviewed in the same way, by a reader who had only the requirements and the change's specification in the interface specification. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-1
     - If the 5-bit compare max(N, T') sits behind the neighbour select on the word's path, the capture-to-timer path gains 2.0 to 3.2 ns against the 1.5 ns that the plan keeps.
     - Medium
     - The compare takes NEIGHBOUR and the timer only, both registers, and the word drives only the load selects: 3 cells more on the capture-to-timer path (about 0.5 ns at ss, no wires).
     - Capture-to-timer slack before and after the slice ECO: +8.402 ns in the frozen slice, +5.610 ns at ss in the changed slice of run E6 (hold +0.192 ns at ff), so the path keeps more than the plan's 1.5 ns
   * - LC-2
     - Where a timer's clock gate opens only on its own win or a running count, a neighbour's load is never clocked and its enable stays high.
     - Medium
     - None needed: each macropixel's gate opens on any captured word of that macropixel, which is the edge at which its neighbours load.
     - Bench run ``test=neighbour_grid`` (every subpixel of every slice) and the assertion ``neighbour_to_enable`` in every run
   * - LC-3
     - The neighbour table holds for a row-major grid in any rotation or mirror, but not for a serpentine or quad-tree numbering of the array.
     - Medium
     - The interface specification defines the numbering on ``pix_win_subpixel`` and ``pix_enable`` (s = 4 x row + column). The array's own numbering must match it, which the integration notes ask the chip team to confirm.
     - Bench run ``test=neighbour_grid``, hand-worked windows on all 16 enables of each macropixel
   * - LC-4
     - A held-off subpixel that wins takes RECHARGE, which can end its hold-off early.
     - Low
     - Kept, and stated: the winner's own load stays as in the frozen design, and a second compare in every subpixel would cost about 1,400 cells a slice.
     - Bench run ``test=neighbour_winner``
   * - LC-5
     - The sentence that the slice behaves as the frozen design while NEIGHBOUR is 0 fails for hold-offs loaded before it returned to 0.
     - Low
     - The specification now states the equivalence for sequences that never write a non-zero NEIGHBOUR, and that loaded hold-offs run to their end.
     - Bench run ``test=neighbour_zero`` and the ten frozen runs on the changed RTL
   * - LC-6
     - No edge is given from which words see a HOLDOFF write.
     - Low
     - None: as for every slice configuration write, the window is free, and a word sampled after the ``pix_arm`` of a LASER_FIRE that follows the write sees the new value, since packets take effect in link order.
     - Bench run ``test=neighbour_write``
   * - LC-7
     - The trace between the reset sample and its effect, for a word in that window, is not defined.
     - Low
     - None: the reset pipeline's behaviour is that of the frozen design, and a word in the window is treated as before reset.
     - Bench run ``test=neighbour_reset``

Overflow code
-------------

Release 1.1 drops code 4095, the array TDC's overflow code, in every macropixel's mapper. The change was reviewed by a reader who had no part in it, against the interface specification (sections "Overflow code", "Bin mapping", "Neighbour hold-off" and "Registers"), the RTL and model patches in ``eco/overflow`` applied by ``make metal-sources``, and the metal-only edit in ``flow/spare``. Rows with severity None are cases that were worked through and hold. They are kept because each names the run that must keep holding it.

We ran the following. Everything else below was read or reasoned.

* ``make metal-sources``, then the model's self-test in ``build/metal/src``, which passes.
* The patched model on the in-range table's edges and the cases of OC-6 and OC-7, from a scratch script that is not kept: 0 mismatches against the specification's rule.
* The patched model's case files, written to a scratch folder and compared with ``build/metal/src/tests/cases``: ``bins.hist.hex`` and ``bins.resp.hex`` differ, and every other file is byte-equal.
* A SymbiYosys proof (k-induction, yices) of the patched ``slice_mapper`` against a property written from the specification, for every code, RANGE_OFFSET, BIN_WIDTH 0 to 5, ``captured`` and reset. It passes. The same property fails on the late change's mapper, so it is not vacuous.
* The testbench on the patched RTL (Verilator 5.046), with the twelve runs of ``designs/macropixel_slice_metal.json``. Eleven pass and ``+test=bins`` fails (OC-1).
* After the bench patch, run F1 and four more mutant draws (F2 to F5, seeds 11 to 14); see OC-1 and the mutant record in runs/ (``mutants.rst``).

No database or netlist of the spare base or the metal-only slice exists under ``build/``, so no timing, electrical or equivalence check of the change was run. For the timing rows we read the frozen slice's final netlist (``6_final.v``) and its sign-off setup report at ss_100C_1v60. The mapper is the same RTL in the frozen design and the late change. Delays quoted from the ss library are from its tables at the smallest input slew.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Case
     - Severity
     - Fix
     - Covered by
   * - OC-1
     - ``+test=bins`` fails on the patched RTL. The case files in ``build/metal/src/tests/cases`` are the late change's, written before the model patch, so the bins case still expects code 4095 in bin 63 of macropixel 21 (RANGE_OFFSET 0xF00, BIN_WIDTH 2), in bin 127 at RANGE_OFFSET 0 and 1 with BIN_WIDTH 5 and in bin 0 at RANGE_OFFSET 4095, and each DROP_COUNT read 1 to 3 lower than the RTL gives. The run stopped at the bench's limit of 25 errors. The testbench's own scoreboard (``count_word``) also still maps 4095 like any other code. With the case files rewritten from the patched model, every stream word matches the model and 15 scoreboard errors remain.
     - High
     - Closed. ``eco/overflow/tb.patch`` drops code 12'hFFF in the scoreboard, rewrites the bins case files from the patched model and adds ``+test=overflow`` (the bins case, then code 4095 in every slice at several offsets and widths) and ``+test=overflow_steps``. Run F1 (sign-off of ``macropixel_slice_metal`` with only lock, design, bench, coverage and mutants): 15 of 15 bench items pass, line coverage 98.01%, branch coverage 98.72%, mutants 28 of 30 and control 19 of 20 caught; the drawn mutants on the overflow term (F1 and the draw with seed 11) were caught by ``+test=workload`` and ``+test=overflow``. A trial of the patched bench on the late change's RTL, made while the patch was written, failed with ``DROP_COUNT of slice 0 read 0, expected 5``; that trial was not repeated with F1.
     - ``+test=bins`` and ``+test=overflow`` on the metal-only RTL and netlists, and the sign-off's mutants check, which must kill a mapper without the overflow term
   * - OC-2
     - The worst register-to-register path of the frozen slice at ss is ``u_registers/range_offset[0]`` to ``g_macropixel[1].u_mapper/mapped_drop``, 25 cells at +1.298 ns (the four worse paths start at ``scan_in``). The edit puts two spare cells into every path to the mapped and drop registers (``inv_2`` and ``nor2_2``, ``a21oi_2`` and ``inv_2``) and sends the old D nets, driven by a ``nor2_2`` and an ``a21oi_1``, out to the nearest free spares. On the plan's grid these lie up to about 92 um from a register, and farther once a group's cells are taken. The ``a21oi_1`` slows by about 23 ps per fF at ss, so we estimate that 0.5 to 1 ns of this slack will go. ``flow/spare/paths.tcl`` starts its mapper group at ``captured_code`` only, and its whole-slice line is led by ``scan_out[0]`` (+0.557 ns in E6), so a mapper path that falls to about +0.6 ns would not be seen.
     - Medium
     - Add a group from ``range_offset``, ``bin_width`` and ``captured`` to the mapper registers, reported before and after the edit. Outcome (run M2): the whole-slice group reports this very path, at -1.222 ns after the edit (+0.552 ns on the spare base), and capture to mapper falls from +1.948 to -0.475 ns, a miss listed in the open items; the old D driver of macropixel 1 (``_266_``) reaches its spare at 2.50 ns slew. Outcome (run M5, the mapping that the script now makes): each old D reaches its register through two gates placed first, beside the drivers and registers; setup is -0.339 ns on the same path, 2 endpoints of macropixel 1, whose registers lie 60 to 80 um from every group, and capture to mapper +0.366 ns; still listed.
     - Register-to-mapper and capture-to-mapper path reports of the metal-only slice at ss and ff, and the sign-off's slack check
   * - OC-3
     - ``flow/spare/paths.tcl`` takes the queue registers with the pattern ``^u_queue/``. The queues are ``g_queue[0].u_queue`` and ``g_queue[1].u_queue``, and no instance of the frozen final netlist begins with ``u_queue``. The procedure then stops with "no register matches", which stops ``make slice-metal-paths`` and so ``make slice-metal``. Read only, because the script has no database to run on yet.
     - Medium
     - Match ``u_queue/`` without the anchor.
     - Mapper-to-queue path reports of the metal-only slice at ss and ff
   * - OC-4
     - The 96 ``captured_code`` flops are ``sdfxtp_1`` with 2 to 4 loads (the next flop's scan input and 1 to 3 mapper cells). Each gains a ``nand4_2`` input (4.3 fF) and the wire to it, and a metal-only change cannot resize them. At ss the flop's Q delay goes from 0.708 ns at 13 fF to 0.974 ns at 39 fF. For hold, the new paths from ``captured_code`` are 3 and 4 cells long into D pins that already have shorter paths (from ``captured`` and the reset), and the added load on the scan path only slows it.
     - Low
     - None needed if the reports hold. Outcome (run M2): they do not. ``captured_code[7]`` of macropixel 3 drives 144 fF against its 102.5 fF limit, one of 14 outputs over the capacitance limit, listed in the open items. Outcome (run M5): each code bit drives one input of a NAND term of 2 to 4 bits, 63 of the 96 bits in the top row of groups; no ``captured_code`` output breaks the capacitance limit, and 9 whose terms lie in the second row break the slew limit at ss, listed.
     - Capture-to-mapper path reports at ss (setup) and ff (hold), and the sign-off's electrical check on the ``captured_code`` nets
   * - OC-5
     - The RTL patch against the specification: for every code, RANGE_OFFSET and BIN_WIDTH, a captured word sets exactly one of mapped and drop, code 4095 always sets drop, and a bin is given only for a mapped word. A word that is both out of range and code 4095 is counted once, because the drop is one bit per word.
     - None
     - None needed. The proof above holds.
     - The sign-off's equivalence of the metal-only layout to the synthesis of the changed RTL, and ``+test=overflow``
   * - OC-6
     - The in-range table, its examples and the model agree. The first offset that puts 4095 in range is 4096 − 128 × 2^BIN_WIDTH (3968, 3840, 3584, 3072, 2048 and 0), where 4095 took bin 127 before release 1.1. The model drops 4095 at that offset, at one below it and at 4095, and keeps 4094 in bin 127 with RANGE_OFFSET 0 and BIN_WIDTH 5. With RANGE_OFFSET 2048 and BIN_WIDTH 4, bin 127 takes 4080 to 4094. With RANGE_OFFSET 0 and BIN_WIDTH 4, 4095 is dropped and counted once. BIN_WIDTH 7 is stored as 5 and gives the same result.
     - None
     - None needed.
     - ``+test=overflow`` with at least RANGE_OFFSET 0 and BIN_WIDTH 5, 3968 and 3967 with BIN_WIDTH 0, 2048 with BIN_WIDTH 4, 4095 with any width, and 0 with BIN_WIDTH 4
   * - OC-7
     - Masked and held-off subpixels, several words in one cycle, saturation and reset. The patch changes only ``slice_mapper``, which has no mask or timer input. In the model a 4095 word from a statically masked subpixel, or from one held off by a neighbour's win, is dropped, counted in DROP_COUNT and in the win counter, and loads the neighbours' timers. The eight macropixels of a slice can drop at one edge, and the 4-bit drop total in ``slice_registers`` holds eight. From a count of 65,533, four 4095 words read 65,535. ``captured_code`` has no reset, but ``captured`` is reset and gates both D terms in the RTL and in the edit, so an unknown code after power-up reaches neither register.
     - None
     - None needed.
     - ``+test=overflow`` (a masked and a held-off 4095 word with ``pix_enable`` checked at every edge, a 4095 word at the same edge as mapped and dropped words of other macropixels, a 4095 word after DROP_COUNT saturates, a 4095 word in the first cycle after reset), ``+test=saturation`` as it stands, and the four-state netlist simulation of the metal-only slice
   * - OC-8
     - The edit uses 8 spares per macropixel, not 4. Besides the 3 ``nand4_2`` and the ``nor3_2`` of the AND, the mapped register takes ``inv_2`` and ``nor2_2`` (old D and not overflow) and the drop register ``a21oi_2`` and ``inv_2`` (old D, or old mapped D and overflow). This equals the RTL only because both old D cones already contain the reset and ``captured``, which their cone leaves in the frozen final netlist confirm. A slice needs 24 ``nand4_2``, 8 ``nor3_2``, 16 ``inv_2``, 8 ``nor2_2`` and 8 ``a21oi_2``, and its 20 groups hold 40, 20, 40, 40 and 20. From run M5 the edit takes 13 or 14 spares a macropixel (108 in all, ``runs/metal_change.rst``), with the reset and ``captured`` terms still taken from the old D nets, which the equivalence check of M5 confirms.
     - Low
     - None needed.
     - The sign-off's equivalence check, and the edit's own record of the spares that it used
   * - OC-9
     - The neighbour hold-off section still says that a sequence that never writes a non-zero NEIGHBOUR gives the frozen design's trace at every port. From release 1.1 that fails with RANGE_OFFSET 0, BIN_WIDTH 5 and one word of code 4095, which release 1.0 adds to bin 127. The plan's bin mapping paragraph also names only the borrow and a bin above 127 as reasons to drop.
     - Low
     - Closed. The interface specification's sentence now excepts code 4095, and the plan's bin mapping names the overflow code.
     - The frozen design's bench runs on the metal-only RTL, which pass apart from OC-1
   * - OC-10
     - Software cannot tell release 1.0 from release 1.1. ID reads 0x7D32 in both, in the RTL and in the model, so a host cannot find out from the chip whether code 4095 reaches bin 127 at RANGE_OFFSET 0 and BIN_WIDTH 5.
     - Low
     - None in a slice-only metal change, because ID is top logic. The specification should say that the release is known from the part and not from ID.
     - ``+test=commands`` (ID read-back)
