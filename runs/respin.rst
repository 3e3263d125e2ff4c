Base-layer change of the overflow mapping
=========================================

Release 1.2's metal-only change (run M8) meets setup and hold but leaves 12 pins on 3 nets over the 1 ns slew limit at ss. Two code registers (macropixel 6's ``captured_code[6]`` and macropixel 7's ``captured_code[0]``) drive a term 100 to 150 um away on top of their local loads, and macropixel 1's ``mapped_drop`` register drives its AOI 80 um to the west and the scan input of macropixel 3's ``mapped`` register 115 um to the east. Every buffer and inverter of the top row of spare groups was already taken by the change (see the plan's "Spare cells" section), so no metal-only repair was left. We repair the three nets with new cells in the base layers, starting from M8's routed database, and keep everything else of M8.

Start
-----

We start from M8 and not from a new build of the overflow RTL on the spare base, because M8's function, scan chains and timing are signed off and only the three nets are short of the limit. The record gives no reason for another start, and a fresh build would lose M8's layout, which is what the [frozen] table of the slice holds the change to.

Change
------

``make slice-respin`` runs two sessions on M8's ``5_route.odb`` (before density fill):

- ``flow/respin/slew_nets.tcl`` extracts the database at ss with the kit's OpenRCX rules, reads the timer's own slew report (every line must name a violating pin, or the stage stops) and writes the nets with their worst pin. Extraction reorders the database's wires, after which the router stops on them (DRT-1010), so the change runs in a second session.
- ``flow/respin/slew_buffers.tcl`` takes each listed net by name. Loads within 90 um stay on the register, so the logic beside it keeps its path, and a ``buf_2`` in the fill run nearest the register takes the rest. The fill cells under the buffer are removed, the gap beside it is filled again, no other cell moves, and the changed nets lose their wires and are routed again on met1 to met4 with the slice's edge margins blocked. A net that breaks the antenna rule would be routed again up to twice.

The stage printed::

    respin: 3 nets to change
    respin: captured_code\[78\] from g_macropixel\[6\].u_macropixel/captured_code\[6\]$_DFF_P_ takes respin_slew_0 at 581.90 454.24 for 1 of 3 loads
    respin: captured_code\[84\] from g_macropixel\[7\].u_macropixel/captured_code\[0\]$_DFF_P_ takes respin_slew_1 at 606.74 435.20 for 1 of 4 loads
    respin: mapped_drop\[1\] from g_macropixel\[1\].u_mapper/mapped_drop$_SDFF_PP0_ takes respin_slew_2 at 143.06 416.16 for 1 of 2 loads
    respin: 3 fill cells removed, 4 added
    respin: 0 nets break the antenna rule after routing round 1

The first two buffers drive the far terms (``spare_19_7_o22ai_2`` and ``spare_19_3_nand4_2``), and the third drives the scan input of macropixel 3's ``mapped`` register, so the drop register keeps its AOI unbuffered. The router reached 0 violations after 6 iterations. ORFS then adds density fill and writes the GDS (``do-finish do-gds``), with the metal-only change's synthesis of the changed RTL as the netlist for equivalence. Run R1 used 8 threads.

Result
------

The slice sign-off, before (M8) and after (R1)::

    OPEN  electrical   17 of 19 items passed, 182 s
    SIGNOFF OPEN macropixel_slice_metal (not signed off): 29 passed; open: electrical; ...

    PASS  frozen       7 of 7 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 92 s
    PASS  slack        30 of 30 items passed, 93 s
    SIGNOFF PASS macropixel_slice_respin: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The [frozen] table keeps ports, pins, pin order, outline, clock tree, logic (only buffers and sizes may differ) and placement (no M8 cell moved or removed) against M8's ``6_final.odb``, with no ``except``. The sign-off leaves fill cells out of the comparison. Its figures are 3 cells added and none removed, resized or moved. The router took 63 nets again, the 6 changed ones and neighbours whose wires it moved. ``base_layers`` is not kept.

===================================  ==========================  ==========================
Figure                               M8 (metal-only)             R1 (base-layer)
===================================  ==========================  ==========================
Pins over the slew limit at ss       12 on 3 nets, worst 1.148   0, worst 0.950 ns (an
                                     ns                          untouched spare input)
Pins over capacitance                0                           0
Setup, ss                            +0.554 ns                   +0.552 ns
Hold, ff                             +0.116 ns                   +0.116 ns
Code to flag, ss                     +8.453 ns                   +8.462 ns
Mapper to drop total, ss             +3.464 ns                   +3.544 ns
Cells added, resized                 ``-``                       3 ``buf_2``, none resized
Fill cells removed, added            ``-``                       3, 4
Nets routed again                    ``-``                       63 (6 changed)
Utilization                          66.880%                     66.884%
Wire length                          1,078,440 um                1,078,080 um
Power                                7.19 mW                     7.19 mW
===================================  ==========================  ==========================

Setup, hold, wire length and power are the sign-off's. The path slacks and utilization come from ``make slice-respin-paths`` and the finishing report, with OpenRCX parasitics. The added cells:

=================  ======  ===============  ======  ======================================  ===========================
Cell               Master  Place (um)       Orient  Driver                                  Load taken
=================  ======  ===============  ======  ======================================  ===========================
``respin_slew_0``  buf_2   581.90, 454.24   MX      macropixel 6 ``captured_code[6]``       ``spare_19_7_o22ai_2/B1``
``respin_slew_1``  buf_2   606.74, 435.20   R0      macropixel 7 ``captured_code[0]``       ``spare_19_3_nand4_2/D``
``respin_slew_2``  buf_2   143.06, 416.16   MX      macropixel 1 ``mapped_drop``            macropixel 3 ``mapped``/SCD
=================  ======  ===============  ======  ======================================  ===========================

.. image:: respin_slice.png
   :width: 600

The slice of R1 (``make respin-picture``), north up. The spares that the overflow change uses are yellow, in the two upper rows of groups, and the six nets of the base-layer change cyan: macropixel 1's drop register with its scan link to macropixel 3 on the left, and the two code registers of macropixels 6 and 7 with their far terms on the right.

Top
---

``make top-respin`` builds the top as ``make top-metal`` does: the spare top (TSP1) keeps its netlist, placement, tree and wiring, and takes R1's views and GDS. Its [frozen] table keeps ``base_layers``, ports, netlist, placement, clock tree, pins, pin order and outline against the spare top, and passes with nothing added, moved or routed again. Run TR1::

    PASS  frozen       8 of 8 items passed, 84 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tdc_readout_respin: 31 passed; not applicable: rebuilt, faults, record

Setup is +0.501 ns at ss and hold +0.097 ns at ff, as in TM3, and the power is 126.36 mW. The static drop is 0.714% on VPWR and 0.727% on VGND (13.1 mV).

Own checks
----------

On R1 with TR1 (``make own-checks-respin``):

- four-state reset passes on RTL, netlist and layout;
- scan shift passes through the 4 slice and 24 top chains (896 cycles at 40 ns, slice chains of 635, 639, 640 and 637 flops, as in M8), and the capture into all 8 flags (13 captures);
- flat timing passes in both modes, +0.655 ns setup at ss and +0.097 ns hold at ff, with no slice port budget overrun;
- the IR sum passes, VGND 13.10 + 0.13 mV = 13.23 mV (0.74%);
- the level checks pass, with the slices' registers +0.070 to +0.081 ns from the top's mean insertion delay.

``make handoff VARIANT=respin`` wrote the views of both levels. Read back from the views alone::

    view_timing: macropixel_slice ff_n40C_1v95 setup 2.686 ns hold 0.116 ns
    view_timing: macropixel_slice ss_100C_1v60 setup 0.552 ns hold 0.495 ns
    view_timing: tdc_readout ff_n40C_1v95 setup 4.130 ns hold 0.097 ns
    view_timing: tdc_readout ss_100C_1v60 setup 0.499 ns hold 0.428 ns

Both ``signoff run --record`` runs wrote their rows to ``runs/signoff.csv`` (R1 at 7 threads, TR1 at 7).

``signoff run --release`` on the same databases, in the project's checkout at 2 threads each and beside another run, gave::

    SIGNOFF PASS macropixel_slice_respin: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_respin: 32 passed; not applicable: rebuilt, faults

Not checked
-----------

- The worst slew at ss is now 0.950 ns, on ``spare_16_5_nor4_2/C``, a net of M8 that the change did not touch. It passes with 0.05 ns of margin.
- The buffer on macropixel 1's drop register sits on a scan link, so the chain keeps its length and order and only gains a buffer. The scan shift check traces it.
