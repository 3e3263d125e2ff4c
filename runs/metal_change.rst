Metal-only change (release 1.1)
===============================

Run M1 built the overflow-code change on SP1's routed slice with ``flow/spare/metal_change.tcl`` and M2 repaired its antenna violations with ``flow/spare/metal_antenna.tcl``. TM1 is the spare top (TSP1) on M2's views. Neither level signs off: the slice misses setup, slew and capacitance, and the top inherits the slice's verdict in its levels check. Equivalence with the synthesis of the changed RTL, LVS, antenna and ``[frozen]`` with ``base_layers`` pass, so the change is logically right and on metal and via layers only.

The edit
--------

Each of the 8 macropixels takes 8 spares: three ``nand4_2`` and a ``nor3_2`` for the AND of the 12 code bits, an ``inv_2`` and a ``nor2_2`` in the mapped register's D path, and an ``a21oi_2`` and an ``inv_2`` in the drop register's D path (64 spares: 24 NAND4, 8 NOR3, 16 INV, 8 NOR2, 8 A21OI). The script takes the closest free spare of each type for each gate, over all macropixels, then swaps pairs while that shortens the sum of distances. 226 nets lost their wires and were routed again on met1 to met4 with the slice's edge margins blocked. The choices are in the stage's records (``metal_change.tsv``, ``metal_rerouted.txt`` under the metal-only slice's reports).

.. image:: spare_slice.png
   :width: 600

The picture (``make spare-picture``) shows M2's slice with its cells in grey, free spares in green and the spares that the change uses in yellow: 37 in the top row of groups, 23 in the second and 4 in the third.

The mapper registers of all 8 macropixels lie in one row along the north edge (y from 389 to 416 um). The groups of the top grid row hold 10 NAND4 and 5 A21OI, against 24 and 8 needed, so most gates come from the second and third rows. Measured from each macropixel's drop register, the median spare is 133 um away and the farthest 379 um (Manhattan), and every macropixel but one has a spare beyond 200 um.

Antenna repair
--------------

M1 left 4 nets over the side-area rule on met3 (ratios from 412 to 551 against 400): the new D nets of the mapped and drop registers of macropixel 0, the drop D net of macropixel 3, and ``metal_overflow_7_drop_n``. Jumpers can't be added once the nets are routed in detail (the repair found 9 violations and changed nothing), and a diode would be a new cell. M2 connects the A input of the nearest free ``inv_2``, ``nand2_2``, ``nor2_2`` or ``buf_4`` spare (6 to 62 um from the failing pin) to each net, as added gate area, and routes the 8 touched nets again: 0 antenna and 0 DRC violations. Those 4 spares keep their outputs open and are listed in ``metal_antenna.tsv``. They no longer count as free, since a free spare has every input on a tie net.

Timing
------

``make slice-metal-paths``, each database on its own extracted parasitics:

=======================  ===========  ==========  ==========  ==========
Path group               SP1, ss      M2, ss      SP1, ff     M2, ff
=======================  ===========  ==========  ==========  ==========
Capture to mapper        +1.948 ns    -0.475 ns   +0.207 ns   +0.252 ns
Mapper to queue          +9.408 ns    +9.385 ns   +0.209 ns   +0.209 ns
Whole slice              +0.552 ns    -1.222 ns   +0.117 ns   +0.120 ns
=======================  ===========  ==========  ==========  ==========

Setup is slack at ss and hold at ff. The sign-off of M2 reads the same: setup -1.223 ns from ``u_registers/range_offset[0]`` to ``g_macropixel[1].u_mapper/mapped_drop``, 7 of 5,222 endpoints missing by 2.822 ns in all. The late change's D logic of the drop register (``g_macropixel[1].u_mapper/_266_``, a drive-1 cell) now drives a long wire to a spare A21OI, at 2.50 ns slew at ss (limit 1 ns). In all 186 pins break the slew limit at ss and 18 at tt, and 14 outputs the capacitance limit (worst ``captured_code[7]`` of macropixel 3, 144 fF against 102.5 fF), most on the code register outputs that now reach NAND4 spares far away.

The change adds no cell: the placed cells stay at 28,825, wire length grows by 27,191 um to 1,084,854 um, and workload power at tt by 0.026 mW to 7.160 mW (``scripts/spare_cost.py`` on the sign-off reports). At the top, TM1's setup slack is +0.494 ns (TSP1 +0.504 ns) and the static drop 13.06 mV.

The metal-only change's own checks (``make own-checks-metal``) pass for four-state reset, scan shift through every chain, IR sum (0.74%) and the level checks. Flat timing fails on the slice's own setup miss (-1.223 ns at ss, func mode); it finds no slice port budget overrun and hold at +0.097 ns at ff.

Sign-off
--------

=============  =====================================================================================
Level          Verdict
=============  =====================================================================================
Slice, M1      FAIL: antenna (4 nets), slack (-1.221 ns), electrical (185 slew and 14 capacitance pins)
Slice, M2      OPEN: slack and electrical as above, listed; 28 pass, antenna, equivalence, LVS and frozen among them
Top, TM1       OPEN: only levels, on the slice's verdict; 31 checks pass
=============  =====================================================================================

Miss and cause
--------------

The change is a miss at both levels. The spares within reach could build the logic but not drive it at the clock: the mix and spread were planned for small fixes anywhere, while this change needs 8 identical gate sets beside one row of registers. Spare buffers could split the long nets, but the slice holds 20 ``buf_4``, one a group, and buffering was not tried. The fix is therefore a base-layer change, a denser group row along the mapper registers with more NAND4, A21OI and buffers, and it was not made.

Not tried: a second mapping that builds the AND from NAND2 and NOR2 spares, which are twice as many per group, and spare buffers on the long nets.
