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
     - The drain takes up to 2,333 cycles, not 2,100, so a 2,112-cycle frame is held and the laser period grows.
     - Medium
     - The plan states 2,333 cycles after the previous FRAME's execution as the shortest spacing that the drain never holds for FRAME_GUARD up to 49, and a held FRAME holds the packets behind it.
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

Registered overflow flag
------------------------

Release 1.2 moves the overflow term out of the D logic of ``mapped`` and ``mapped_drop``. Each mapper registers ``overflow_flag`` (all twelve bits of ``captured_code`` set) at the edge at which those two registers load, with no reset, and gates them after the registers: the push into the bank queue is ``mapped`` and not the flag, and the strobe into DROP_COUNT is ``mapped_drop`` or (``mapped`` and the flag). In the metal-only slice the flag is a spare flip-flop with a spare MUX2 in front of its D, selected by ``scan_en``, placed in a slice scan chain and clocked from the leaf net of its macropixel's mapper registers. The slice and top ports are meant to behave as in release 1.1, edge for edge. We reviewed the RTL patch in ``eco/overflow`` as ``make metal-sources`` applies it, against the interface specification (sections "Overflow code", "Bin mapping", "Registers", "Reset" and "Where requests meet"), without having taken part in the change. Rows with severity None are cases that we worked through and that hold.

The edges below are those of the specification. A word sampled at edge c is captured at c, so ``captured`` and ``captured_code`` hold it after c, and ``mapped``, ``mapped_drop`` and the flag take it at c+1. Its push enters the buffer and its strobe enters the drop total at c+2, and DROP_COUNT includes it after c+3. A reset sampled on ``rst_n`` at edge r reaches the slice's flops at r+3.

The bench change in ``eco/overflow/tb.patch`` adds three steps to ``+test=overflow``: neighbouring macropixels and the frame edge after the shots, and a reset after the saturation step. It adds no run, so the twelve runs of the sign-off configurations stay as they are.

We ran the following:

* ``make metal-sources``, which applies the three patches with no offset or fuzz. The copy that it builds in ``build/metal/src`` is byte-equal to the one we tested.
* The testbench through the sign-off command, ``signoff run signoff/macropixel_slice_metal.toml --only design,bench,coverage,mutants -j 3``, before and after the bench change. The results are in the table below.
* ``make mutants-overflow`` with the 13 hand mutants in ``tests/mutants/overflow_*.patch``. The copy without a mutant passes ``+test=overflow`` and ``+test=workload``, and all 13 mutants fail ``+test=overflow``. The target took 17 minutes at 3 threads, most of it in 14 Verilator builds. Run once more with a mutant that changes only a comment, it fails as it must. With ``OVERFLOW_RUNS=+test=overflow_steps``, which leaves out the bins case, the early, late and flag-alone mutants are still caught, in the first mapping round.
* Two checks from scratch scripts that are not kept. A SymbiYosys proof (k-induction, yices) that the release 1.1 and release 1.2 mappers give the same three outputs at every edge after the first, for every input. It fails when the push loses its flag term. A Yosys equivalence (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) of the whole release 1.1 and release 1.2 slices, with the kit's clock gate modelled as a gated clock: all 6,507 matched signals, every output port among them, are proven equal. The mapper's own ``mapped``, ``mapped_drop`` and ``out_of_range`` nets were left out of the matching, because they differ by design. With the strobe's flag term narrowed, the same run leaves 20 signals unproven.

============================  ===========  ==========  =============  ==================
Bench                         Bench items  Lines       Branches       Mutants caught
============================  ===========  ==========  =============  ==================
Before the bench change       15 of 15     98.03%      98.72%         28 of 30, 19 of 20
After the bench change        15 of 15     98.03%      98.72%         28 of 30, 19 of 20
============================  ===========  ==========  =============  ==================

The runs of the bench took 13.2 s and 8.9 s of simulation in all, against the 40 s allowed. The sign-off's draw put no mutant on the new lines in either run, which is why the hand mutants are kept.

We ran no netlist simulation, scan shift simulation, timing or layout check of the change. The scan and timing rows are reasoned from the netlist structure above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - Ports against release 1.1. The flag loads at c+1 from the same ``captured_code`` as ``mapped`` and ``mapped_drop``, so ``mapped`` and not the flag equals the release 1.1 ``mapped``, and ``mapped_drop`` or (``mapped`` and the flag) equals the release 1.1 ``mapped_drop``, at every edge after the first, whatever the registers held before it. ``mapped_bin`` and the frame tag are unchanged. The slice ports therefore give the release 1.1 trace edge for edge, from any state.
     - None
     - None needed.
     - The two scratch proofs above, ``+test=overflow``, and the sign-off's equivalence of the metal-only layout to the synthesis of the changed RTL
   * - RF-2
     - A reset that rises between capture and map. With ``rst_n`` sampled low at r, a 4095 word sampled at r+2 is captured, because the slice's reset register still reads 0 at that edge, and reaches the mapping edge r+3 with reset at 1. ``mapped`` and ``mapped_drop`` clear there, so push and strobe stay low although the flag is 1. Words sampled at r−2 to r+1 enter a buffer or the drop total by r+3 at the latest, and the reset at r+3 clears both, as in release 1.1. DROP_COUNT and every count read 0 after the reset.
     - None
     - None needed.
     - ``+test=overflow``, reset step: words of code 4095 and 4094 in every slice at each edge from r−2 to r+3, then DROP_COUNT and the drained frame checked by hand
   * - RF-3
     - A reset that falls between capture and map, and the clear behind it. With ``rst_n`` sampled high at f, a word sampled at f+2 meets the reset at its capture edge and is not captured, and no word is captured until the slice is live, at least 512 edges later. The flag follows the pins throughout (4095 in the test), but it acts only through ``mapped``, which stays 0, so ignored words of code 4095 count nowhere. The flag has no reset and starts unknown in a four-state run, but ``mapped`` and ``mapped_drop`` are 0 in reset and gate it, so the push and the strobe are known.
     - None
     - None needed.
     - ``+test=overflow``, reset step: code 4095 on every macropixel's pins through reset and clear, with a word of code 4095 every 4 edges in every macropixel up to 8 edges before the clear ends. The four-state simulation of the metal-only slice (``make four-state-metal``)
   * - RF-4
     - The first words after reset, sampled 8 edges after ``cmd_ready`` rises with code 4095 on the pins before them, at the reset mapping (RANGE_OFFSET 0, BIN_WIDTH 0). Code 5 goes to bin 5, 4095 and 4094 are dropped once each, and 127 goes to bin 127 four edges later. The flag at each mapping edge is that word's own.
     - None
     - None needed.
     - ``+test=overflow``, reset step: DROP_COUNT reads 3 in every slice and the drained bins match
   * - RF-5
     - Words of neighbouring macropixels on adjacent edges. Each mapper has its own flag, and the queue sees only pushes. We worked through 4095 next to 4094, in both orders: macropixels 0 to 3 and 4 to 7 on successive edges (one bank queue), 3 and 4 on one edge (neighbouring queues), and 7 of one slice with 0 of the next on one edge. A dropped word never pushes, so the round robin serves the remaining words as for any other mix, and no count moves between macropixels.
     - None
     - None needed.
     - ``+test=overflow``, neighbour step: at RANGE_OFFSET 0 and BIN_WIDTH 5, where 4094 and 4095 would both take bin 127, bin 127 and DROP_COUNT checked by hand
   * - RF-6
     - Words of one macropixel 4 edges apart, the fastest the array may present. ``captured_code`` and the flag load at every edge, so the flag at a word's mapping edge depends on that word alone and not on the pins between words. A flag taken one edge early (unregistered) or one edge late (a second register) would take the code on the pins before or after the word.
     - None
     - None needed.
     - ``+test=overflow``, neighbour step: 4094 and 4095 alternate in every macropixel with 4095 and then 4094 on the pins between words, so that the case no longer rests on the noise between words. The mutants ``overflow_flag_early`` and ``overflow_flag_late`` (``make mutants-overflow``)
   * - RF-7
     - A FRAME event at the mapping edge. The array's arm-to-word bound keeps the last word of a shot ahead of the slice's frame event (see "Where requests meet"). With the last words at the latest edge that the bound allows and the FRAME directly behind the LASER_FIRE, every word goes to the ended frame and every drop is in DROP_COUNT read directly behind the FRAME. If the array broke the bound and a word were mapped at the edge at which the slice samples its frame event, the word would still carry the ended frame's tag, which it took at capture, and its win would be cleared with the counters. The flag has the timing of the release 1.1 drop register, so it changes neither.
     - None
     - None needed.
     - ``+test=overflow``, frame-edge step: two shots with every word, and then about 30%, at code 4095 at the latest edge, DROP_COUNT read behind the FRAME checked exactly
   * - RF-8
     - A word that is both out of range and 4095 (RANGE_OFFSET 0 with BIN_WIDTH 4, 2048 with 3, 1000 with 2). ``mapped_drop`` is 1 and ``mapped`` is 0, so the strobe is one bit for the word and the push is 0. The word is counted once.
     - None
     - None needed.
     - ``+test=overflow``, mapping rounds with DROP_COUNT checked by hand. The mutant ``overflow_strobe_and_or``
   * - RF-9
     - The flag after a scan shift. The flag holds the bit shifted into it, because it has no reset, and in the first functional edge after ``scan_en`` falls the push and the strobe follow the shifted ``mapped``, ``mapped_drop`` and flag. This can push one update or count one drop before a reset reaches the slice, which the shifted ``mapped`` and ``mapped_drop`` can do in release 1.1 as well. At that edge the flag loads from the shifted ``captured_code``, consistent with ``mapped``, and from the next edge on it follows the pins. A chip team must reset the readout after any scan shift and before traffic, as for every other register, and needs no step of its own for the flag. They must also expect each chain that takes a flag to be one flop longer, a scan cell made of a plain flip-flop and a MUX2 that the test description must list as such, and a new short shift path from the previous flop through the MUX2, which needs the shift mode's hold check at ff.
     - Low
     - None in the RTL. The test description handed to the chip team must list each flag and its MUX2 as one scan cell, at its place in its chain.
     - The scan shift simulation of the metal-only slice (make scan-shift-slice-metal), extended: chain lengths from the metal record with the flags, a 1 and a 0 shifted through each flag to its place at ``scan_out``, and one capture edge with ``scan_en`` low after loading one macropixel's ``captured_code`` with all ones and another's with one bit clear, after which the flags shift out as 1 and 0. This last step exercises the AND of twelve bits and the MUX2's functional input, which a shift alone does not. The shift-mode hold check of the sign-off. Outcome: the scan shift simulation now traces every chain and runs 13 load, capture and unload rounds, in which each macropixel's code has each bit as the only 0 once and all ones once; on M8 every flag captures as expected (``scan_shift: capture PASS``), and a netlist with one AND input moved to a tie fails it. On M7 the trace found every chain cut behind the push gate, which M8 fixes.
   * - RF-10
     - Timing moves rather than disappears. The AND of twelve bits now ends at the flag's D, beside the subtractor, and the push and strobe gates follow the mapper registers, so the new gates lie in the cycle from the mapper to the queue buffers and to the drop total. The flag's spare flop can be as far from its mapper as the free spares are (up to about 92 um on the spare grid, OC-2), and both gates drive the buffer and drop-total logic of the release 1.1 slice. Not measured.
     - Medium
     - Report the paths from ``mapped``, ``mapped_drop`` and the flags to the queue buffers and to the drop total at ss and ff, before and after the edit, as OC-2 did for the mapper. Outcome (run M8, ``make slice-metal-paths``): mapper to queue +7.921 ns (SP1 +9.408), mapper to drop total +3.464 ns (+4.805), flag to queue +8.556 ns and flag to drop total +4.201 ns at ss; at ff +0.216, +0.559, +0.231 and +0.613 ns.
     - Mapper-to-queue and mapper-to-drop-count path reports of the metal-only slice, and the sign-off's slack check
   * - RF-11
     - The bench's saturation step of ``+test=overflow`` presented its words of code 4094 in the edge after its last words of code 4095, so when the loop ended on macropixel 7's turn the bench broke the array's 4-edge rule and failed itself. It passed only because of where the step happened to start. It failed once steps were added ahead of it, with another Verilator seed.
     - Low
     - Closed. The step waits 4 edges first.
     - ``+test=overflow``
   * - RF-12
     - OC-7 names a word of code 4095 in the first cycle after reset as covered by ``+test=overflow``. The bench wrote registers after the reset before its first word, so no word came near the live point.
     - Low
     - Closed by the reset step (RF-3, RF-4).
     - ``+test=overflow``

Power changes
-------------

Release 1.4 gates the top's SRAM port clocks, the bank engines' data registers, the stream buffer and response queue entries, the drain merge chain and the control and response pipelines (the readout plan, section "Power on the workload", items P1 to P7). We reviewed the plan's items, then the RTL patches in ``eco/power`` that existed at the time (SRAM port clocks, bank data registers, stream buffer entries, response queue entries) as ``make power-sources`` applies them, without having taken part in the change. The merge chain, pipeline and clock tree items were reviewed from the plan and the overflow change's RTL only, because their patches were not yet written. Items PW-1 to PW-3 come from that review.

Two later patches follow from PW-2 and PW-3. ``c7_port0_held_reads.patch`` clocks SRAM port 0 at a write, at a port 1 read of the address that port 0's input registers still hold from a write, and through reset, in place of the edge after every write. It keeps a copy of those registers (``write_held``, ``held_address``) on a gate of its own with the same enable. ``c8_older_valid.patch`` removes ``older_valid``. They were reviewed by a reader who had no part in them, as ``make power-sources`` applies them on top of the six earlier patches (PW-4 and PW-5). For the macro we read the project's silent model, and the kit's OpenRAM Verilog model, TT Liberty file and SPICE netlist of ``sky130_sram_2kbyte_1rw1r_32x512_8``, as well as the control logic generator of OpenRAM 1.2.48. The kit holds no datasheet or README for the macro.

For PW-1 to PW-3 we ran the following:

* A scratch lockstep bench in Icarus (not kept) that drives the released bank engine and the gated one with the same random updates, drains, resets, short ``scan_en`` pulses and scrambled start states, with the project's SRAM model, and compares drain words, clear and turn outputs every cycle and both memories at the end. It also checks at the gated macro that port 0 is clocked at every edge with ``csb0`` low and at the edge after it, and that port 1 is clocked at every edge with ``csb1`` low. It caught a copy without the trailing port 0 edge and a copy whose ``older_word`` loads with each write.
* The project's testbench (Verilator 5.046) on the current power sources with the checks of ``eco/power/checks`` bound, runs ``workload``, ``reset``, ``forwarding``, ``overrun``, ``stream``, ``commands`` and ``guard``. All seven pass with no check error. The workload run was repeated with a counter of the terms that hold each bank's gate open.
* A Verilator and an Icarus run of two nested kit clock gates (``sdlclkp_4`` on ``sdlclkp_4``), which pass exactly the edges that their enables call for, a register behind both included.

No clock tree, timing or gate-level run of the lower-power top exists yet. The clock items were reasoned from Liberty figures alone, found no fault that we could show, and have no row below.

For PW-4 and PW-5 we ran the following on the eight patches:

* ``make power-sources``, which applies all eight patches cleanly.
* The sign-off's bench check (``signoff run signoff/tdc_readout_power.toml --only bench -j 2``). It passes 15 of 15 items, with a laser period of 48 cycles, 32 updates per period and 0 lost updates.
* ``make power-checks``. With the checks as they stood before they followed c7, all 12 runs failed with "no clk0 edge at the edge after a port 0 write". With the present checks, which assert a port 0 edge at every read of a held write and at every reset edge, it passes 15 of 15 items.
* The project's testbench (Verilator 5.046), ``+test=workload`` with seed 1, on the sources up to ``c6_pipelines.patch``, on all eight and on the released top's sources, with a scratch counter bound into every bank engine. All three pass. The counts are in the table below.
* A scratch lockstep bench in Icarus 13 (not kept). It runs the bank engine with the patches up to ``c6_pipelines.patch`` against the engine under review, with the project's SRAM model. The stimulus has random updates, partly in bursts and on a few hot words, drains of both frames, resets of 1 to 8 edges, ``scan_en`` pulses of 1 to 3 cycles and scrambled starts, which put the same random values into the registers that both engines share, the macro's registers and the memory. From the first reset edge on, the bench compares ``clear_done``, ``turn_out``, ``drain_valid`` and ``drain_data`` at every edge, and both memories at the end. It also counts the model's collisions, and checks at every edge outside ``scan_en`` that ``write_held`` and ``held_address`` equal the macro's registered ``csb0`` and ``addr0``. The runs from an unknown start check that no gate enable or output of the engine under review is X after two reset edges.

The workload and lockstep runs were made before a comment in ``c8_older_valid.patch`` changed, on RTL that is otherwise the same as now. ``c9_free_registers.patch`` came after this review and is not covered by it. No synthesis, timing, scan or gate-level run of c7 and c8 was made, and the parked state of the real macro (PW-4) was not simulated.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Engine under review
     - Seeds
     - Cycles each
     - Result
   * - All eight patches, scrambled start
     - 11 to 14
     - 300,000
     - No mismatch, equal memories, the copy equal to the macro's registers throughout. 58 to 71 resets, 87 to 117 ``scan_en`` pulses and about 97,000 updates a run. The collisions are the same in both engines (6,254 to 6,634 a run), and none is against a write registered at an earlier edge
   * - All eight patches, unknown start
     - 21, 22
     - 100,000
     - No mismatch and no X
   * - c7 alone on the six patches
     - 31, 32
     - 300,000
     - No mismatch
   * - c8 alone on the six patches
     - 41, 42
     - 300,000
     - No mismatch
   * - c7 without the held-read term (fault)
     - 51
     - 100,000
     - 261 drain words and 3 memory words differ, from 1,319 collisions with a write registered at an earlier edge
   * - c8 with ``newest_valid`` also out of the bank's gate (fault)
     - 51
     - 100,000
     - ``drain_valid`` stays high, 110 edges differ
   * - Copy clocked at writes only (fault)
     - 51
     - 100,000
     - The copy differs from the macro's registers at 2,197 edges. No output differs, because such a copy only asks for extra edges
   * - c7 without the reset term
     - 51, and 52 from an unknown start
     - 100,000
     - No mismatch and no X

Edges in the workload run (9,632 cycles), summed over the eight banks, with bank 0 in parentheses:

==============================  ==================  ==================
Edges                           Up to c6            All eight
==============================  ==================  ==================
Port 0, write                   14,848 (1,856)      14,848 (1,856)
Port 0, after a write           3,724 (473)         0
Port 0, read of held address    0                   4 (0)
Port 0, reset                   0                   88 (11)
Port 0, total                   18,572 (2,329)      14,940 (1,867)
Port 1                          10,752 (1,344)      10,752 (1,344)
Bank gate open                  28,194 (3,550)      25,267 (3,176)
==============================  ==================  ==================

The four reads of a held address are in banks 1 and 2. The bank gate opens 353 to 383 fewer times in each bank, as PW-2 counted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PW-1
     - The plan's P2 item loads ``drain_data`` only with a drain word and in the cycle after it. ``drain_data`` is reset synchronously, and the plan's closing rule asks that such a group see its gate open during reset. Built to the P2 item alone, the drain gate's enable is ``modify_drain_valid`` or ``drain_valid``. Start from power-up or from a scan shift with ``drain_data`` at 0xB7CE226F and ``modify_valid`` and ``drain_valid`` at 0. The bank's gate opens at every reset edge, but the first one leaves both bits at 0, so the drain gate stays shut through the whole reset and the 512-cycle clear. ``drain_data`` keeps 0xB7CE226F with ``drain_valid`` low until the bank's first drain word. No consumer reads ``drain_data`` without ``drain_valid``, so the ports do not change, but the bank's rule that ``drain_data`` is zero while ``drain_valid`` is low fails.
     - Low
     - The bank data patch already opens the drain gate while ``reset_n`` is low. The P2 item should name reset as well, so that the plan and the patch agree.
     - On a copy built to the P2 item, the lockstep bench found ``drain_data`` non-zero with ``drain_valid`` low in 596 and 1,107 checked cycles (two seeds of about 100,000 cycles with scrambled starts). On the patch it found none in four seeds of about 310,000 cycles. The bank register check in ``eco/power/checks`` sees this only from a random start, so one RTL run of the bench should start from random register values (``+verilator+rand+reset+2``).
   * - PW-2
     - ``older_valid`` in the bank's gate enable is not needed, before or after P1 and P2. Take an update issued at edge e with nothing else active. Its write is at e+2, ``newest_valid`` alone holds the gate open at e+3 and ``older_valid`` alone at e+4. The older entry's compare reads ``newest_valid`` a cycle early, so ``older_valid`` is read by nothing but the enable. At e+4 every valid bit of the bank is 0 and stays 0. With P1 and P2, every gate below the bank's is also shut at e+4, because its enable is 0 there. This holds for both port gates (``previous_write`` is 0, since no write was registered at e+3) and for the capture, history, older and drain gates. The edge then clocks only the fetch and modify fields and the valid bits, and each field is read only under a valid bit that a later edge sets together with it. The surviving mutant is therefore equivalent. The edge at e+3 is different. It carries port 0's trailing edge, the load of ``older_word`` and the fall of ``drain_valid`` after a drain word. If it were shut after bank b's last drain word, ``drain_valid`` would stay high, the merge register would pass the word again, and port 0 would keep ``csb0`` low. So the plan's further candidate, closing the bank's gate in the two cycles that only age the write history, can close only the second of them.
     - Low
     - Take ``older_valid`` out of ``gate_enable`` and remove the register. In the workload run it alone holds bank 0's gate open at 374 of its 3,550 open edges (353 to 383 in the eight banks). The mutant then goes away. The plan's candidate should name only this cycle.
     - The lockstep bench ran the released engine against a copy without the term, and the engine with P1 and P2 against the same without it. Both gave no mismatch in two seeds of about 310,000 cycles each, with resets and scrambled starts, and equal memories at the end. Bench runs ``forwarding`` and ``workload`` should follow once the term is gone.
   * - PW-3
     - The P1 item says that the macro compares every later read with its last registered write. The kit's OpenRAM model does not. It registers port 0's inputs, writes at the falling edge of ``clk0``, reads at the falling edge of ``clk1``, and only prints a warning when the pins of both ports select one address at a ``clk1`` edge. The compare is in the project's silent model, whose read block tests the last registered port 0 access at every falling edge of ``clk1``, although its own comment states the rule for a read and a write at one edge. With port 0 stopped right after a write of word A at edge w, a read of A at w+5 returns the inverted word in the silent model and the stored word in the kit's model. The trailing edge is therefore paid for the model. In the workload run on the current sources, 3,724 of the 18,572 port 0 edges are trailing edges.
     - Low
     - None in the RTL for this release. The silent model belongs to the locked testbench, and the sign-off's gate-level runs use it as the macro model, so the trailing edge must stay. The P1 item and the wrapper's comment should name the simulation model rather than the macro. A later release whose model compares only accesses registered at the same edge could drop the trailing edge, and with it the plan's candidate of clocking port 0 at a read of the last written address.
     - On a copy without the trailing edge, the lockstep bench found 35 and 57 mismatched drain words in runs of 21,000 and 31,000 cycles, with 815 against 764 and 1,454 against 1,389 collisions. The SRAM port clock check of ``eco/power/checks`` at the macro pins keeps the edge in place.
   * - PW-4
     - In the project's model ``c7_port0_held_reads.patch`` holds. The copy is clocked by port 0's enable through a gate of its own, so it equals the macro's registered ``csb0`` and ``addr0`` at every edge, and a read of the held address always clocks port 0. We worked through a read one edge after a write of the same word, a read at the edge of a write to the same word (forwarded, as before), a held-address read at the edge of a write to another word, drain reads after the clear's last write (word 511), resets of one edge with a modify in flight, ``scan_en`` pulses, and unknown and scrambled starts. The reset term is not needed by the model, because the clear writes from the first edge after reset, but it parks port 0 idle through a long reset at a cost of 11 edges a bank in the workload run. After a scan shift the copy holds chain data while the macro's registers hold what they took from the functional pins. The first reset edge, or without the term the clear's first write, makes them agree before any read, and a reset must follow a scan shift anyway (RF-9). The fault is in the real macro, which differs from both models. In the kit's SPICE netlist (subcircuit ``control_logic_rw``) and in OpenRAM's control logic, the word line enable is the inverted clock ANDed with the registered chip select, the write enable also takes the inverted clock, and precharge runs only while the clock is high. A port whose clock parks low after a selected edge therefore keeps that row's word line on for the whole park, with its bit lines floating and, on port 0, its write drivers on. Both models write once at the falling edge and show none of this. The Liberty file gives a minimum pulse width (0.978 ns) and period (1.956 ns) and no maximum. With c7, port 0's registers hold a write in 9,620 of the workload's 9,632 cycles in bank 0 (1,856 in the released top), port 0 parks with a write for up to 1,846 cycles (24.6 us, bank 7), and an idle readout parks for good on word 511 after the clear. The row is ``addr0[8:2]``, so words 508 to 510 stay half selected on port 0. Port 1 has parked with a read since P1. Its registers hold a read in 9,631 cycles before and after c7, against 1,344 in the released top.
     - Medium
     - Before c7 is kept, a transient run of the kit's SPICE netlist, or of one column of it, at ss and ff and at 100 C, must show that a row keeps its data with port 0 parked after a write and port 1 parked after a read, until the bit lines settle. If it cannot, each port must park with its select high, as in the released top, which for port 0 means the trailing edge of P1 and for port 1 an idle edge after its last read. The plan's P1 item and PW-3 still describe the trailing edge.
     - The lockstep bench on all eight patches and on c7 alone, with no mismatch in six seeds of 300,000 cycles, and 261 wrong drain words without the held-read term. In the workload run port 0 takes 14,940 edges in place of 18,572. The SRAM port clock check in ``make power-checks``. Nothing covers the parked state of the real macro.
   * - PW-5
     - ``c8_older_valid.patch``. No failing case. With c7 in place, the edge that only ``older_valid`` held open still carries no port 0 edge, because a held-address read needs a read, and a read and a reset each open the bank's gate themselves. ``drain_valid`` is high only in cycles in which ``newest_valid`` is high too (the drain word's own clear), so its fall is never lost. ``older_word`` loads under ``newest_valid``, and nothing else reads ``older_valid`` in the RTL, the checks or the clock scripts. Scan pulses and scrambled starts hold as well.
     - None
     - None needed.
     - The lockstep bench on all eight patches and on c8 alone, with no mismatch in six seeds of 300,000 cycles. A copy that also drops ``newest_valid`` from the gate fails. In the workload run the bank gates open 25,267 times in place of 28,194. The sign-off's bench, 15 of 15 items
