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

