Metal-only change
=================

The overflow-code change is built from the spare base's free spares by ``flow/spare/metal_change.tcl``, long nets that the choice had to send to a lower row of groups are moved onto free top-row spares by ``flow/spare/metal_slew.tcl``, antenna violations are mended by ``flow/spare/metal_antenna.tcl``, and ORFS finishes the slice. The top is the spare top (TSP1) on the changed slice's views and GDS. Release 1.1 mapped the change into the D logic of the mapper registers (M1 to M5, below). Release 1.2 registers the overflow flag in a spare flip-flop beside them and gates their outputs in the next cycle (M6 to M8). M8 meets setup and hold, and 12 pins on 3 nets stay over the slew limit at ss.

Registered flag (release 1.2)
-----------------------------

For each macropixel the edit builds, from free spares only:

- NAND terms of 2 to 4 code bits, each bit taking the nearest term spare, counted from the nearest pin of its net, with a cost for narrow terms and for a fifth term;
- their AND, in one NOR for up to four terms, or a NOR of three and the inverted NOR of the rest;
- a ``mux2_2`` beside the AND, selected by the local ``scan_en`` net, in front of the flag's D, and a ``dfxtp_2`` or ``dfrtp_2`` flag (RESET_B high) on the leaf clock net of the mapped register;
- ``push = nor2(not mapped, flag)`` beside the mapped register, which takes over the register's functional loads, and ``strobe = not a21oi(mapped, flag, mapped_drop)`` beside the drop register, which takes over its loads, with a ``buf_4`` on mapped where the AOI lies more than 100 um from its net.

The flag takes the place of the chain link whose flop lies nearest its MUX2, so each chain grows by 1 to 3 flops (635, 639, 640 and 637). The slew stage then moved macropixel 3's two-bit term from the second row to a top-row MUX2 (as an AND2) and an XOR2 inverter, and put two of macropixel 7's terms through a top-row NOR2 and XOR2 before its NOR in the second row. The antenna stage routed 3 nets again twice, after which none broke the rule, and added no load.

M8 uses 114 spares, 94 of them in the top row of groups (111 from the change, 4 more and 1 given back in the slew stage), and routes 290 nets again on met1 to met4 in the change, 17 in the slew stage and 3 in the antenna stage (``metal_change.tsv``, ``metal_slew.tsv``, ``metal_rerouted.txt`` in the slice's reports). No cell is added, moved or resized.

``make slice-metal-paths`` on each database's extracted parasitics, functional mode, setup at ss and hold at ff:

=========================  ==========  ==========  ==========
Path                       SP1         M5          M8
=========================  ==========  ==========  ==========
Capture to mapper, ss      +1.948 ns   +0.366 ns   +1.588 ns
Mapper to queue, ss        +9.408 ns   +9.392 ns   +7.921 ns
Mapper to drop total, ss   +4.805 ns   ``-``       +3.464 ns
Code to flag, ss           ``-``       ``-``       +8.453 ns
Flag to queue, ss          ``-``       ``-``       +8.556 ns
Whole slice, ss            +0.552 ns   -0.338 ns   +0.552 ns
Capture to mapper, ff      +0.207 ns   +0.257 ns   +0.248 ns
Code to flag, ff           ``-``       ``-``       +0.416 ns
Flag to queue, ff          ``-``       ``-``       +0.231 ns
Whole slice, ff            +0.117 ns   +0.117 ns   +0.117 ns
Pins over slew, ss         0           56          12
Pins over capacitance      0           1           0
=========================  ==========  ==========  ==========

The flags' clock arrivals lie within -0.001 to +0.003 ns of their mapped registers and within 0.060 ns of their drop registers at ss (macropixels 6 and 7, whose drop registers are on another leaf), and within 0.023 ns at ff.

Runs on the way:

- M6, the first registered mapping, routed to +0.549 ns with 30 slew pins; inverters with weak pull-ups drove the long nets to the lower row.
- M7 took bits to terms one by one from the nearest pin of each code net and put the strong inverters first: +0.553 ns and 10 slew pins. Its scan shift simulation failed on all 4 chains: the mapped register's repair buffer also drove the next flop's scan input, so the push gate in front of it cut the chain whenever the flag was set. The chain input now goes back onto the register itself (M8), and ``scripts/scan_shift.py`` traces every chain and captures the AND into each flag 13 times.
- The slew stage on M7's change gave 0 pins over at ss before any antenna repair. On M8 the change's routes came out otherwise, and its first antenna stage took loads 100 to 190 um away, which put 22 pins over. The antenna stage now routes a violating net again first and takes only loads within 60 um.

What is left is 12 pins on 3 nets at ss, 1.03 to 1.15 ns against the limit of 1.00 ns: macropixel 6's ``captured_code[6]`` and macropixel 7's ``captured_code[0]``, whose terms lie 60 to 100 um from their code nets, and macropixel 1's drop register, whose AOI lies in group 15. Macropixels 1, 3 and 6 lie between the top-row groups, and the top row's 45 NAND-type spares are all in use. This is the third well-founded mapping that misses (M2, M5 and M8), so the miss stays listed with M8's figures, and the fix is a base-layer change that adds spares along the code registers.

Release 1.1 mappings
--------------------

The edit (M5)
~~~~~~~~~~~~~

For each of the 8 macropixels, with ``overflow`` the AND of the 12 ``captured_code`` bits:

- 4 NAND terms of 2 to 4 code bits beside the code registers, whose outputs meet in two NORs, P and Q, and ``overflow_n = nand2(P, Q)``, ``overflow = not overflow_n``;
- ``mapped_n = nand2(old mapped D, overflow_n)`` and the mapped register's new D ``= not mapped_n``;
- ``carry_n = nand2(old mapped D, overflow)``, ``drop_n = not old drop D`` beside its driver, and the drop register's new D ``= nand2(drop_n, carry_n)``;
- a spare buffer on ``carry_n`` or on the drop register's new D where that net spans more than 100 um and a free buffer lies within 40 um of its driver (4 in M5).

Each old D reaches its register through two gates, as before the change, and the last of them pulls up through parallel transistors. The old D drivers (a ``nor2_2`` for the mapped register, an ``a21oi_1`` or a repair ``buf_2`` for the drop register) and the ``captured_code`` registers (``sdfxtp_1``) are weak, so each drives spare inputs beside it only, and only spare outputs drive the nets that may be long. The reset and ``captured`` are already in both old D terms.

A function can be built from several spare types, its spare inputs tied to the group's own tie nets: an inverter from ``inv_2``, ``nand2_2`` or ``xor2_2`` with one input high, ``nor2_2`` with one input low or ``mux2_2`` selecting between the two ties; a NAND2 from ``nand2_2``, ``o21ai_2``, ``a21oi_2``, ``a22oi_2``, ``o22ai_2``, ``nand3_2`` or ``nand4_2``; a NOR2 from ``nor2_2``, ``o21ai_2``, ``o22ai_2``, ``nor3_2`` or ``nor4_2``; a buffer from ``buf_4``, ``mux2_2`` or ``xor2_2``. The natural type is preferred by 15 um a step. The choice runs in phases, in the order of how much a gate's place matters (the inverter on the old drop D, the NAND2s on the old mapped D, the gates that drive the registers' D, buffers, the terms, then the rest of the overflow logic); in each, the closest gate and free spare pair is taken first over all macropixels, then gates swap spares while that shortens the sum. The terms are taken by the macropixels in turn, each the free NAND-type spare that costs least for it.

M5 uses 108 spares (18 ``nor2_2``, 17 ``nand2_2``, 16 ``nand4_2``, 10 ``inv_2``, 9 ``o21ai_2``, 7 ``nand3_2``, 7 ``o22ai_2``, 6 ``a22oi_2``, 5 ``a21oi_2``, 4 ``mux2_2``, 4 ``xor2_2``, 3 ``nor3_2`` and 2 ``buf_4``) and routes 260 nets again on met1 to met4 with the slice's edge margins blocked; 73 of the spares lie in the top row of groups and 35 in the second. 11 of the 32 terms, with 33 of the 96 code bits, lie in the second row, since the top row's NAND-type spares can't take 96 bits beside the D logic. The 42 gates of the D logic lie a median 46 um from their registers; the farthest, 244 um, is macropixel 7's ``drop_n``, which sits beside its driver, a repair buffer near the mapped register. The choices are in the stage's records (``metal_change.tsv``, ``metal_rerouted.txt`` under the metal-only slice's reports).

.. image:: spare_slice.png
   :width: 600

The picture (``make spare-picture``) shows M5's slice with its cells in grey, free spares in green and the spares that the change uses in yellow.

Judging a mapping
~~~~~~~~~~~~~~~~~

``make slice-metal-trial`` runs the choice and the global route and reports the mapper registers' setup slack and the pins over the slew and capacitance limits on global-route parasitics, in about a minute, without detailed routing. It put M3 below M4 and M5, and M4 a little above M5, as their routed databases came out (M3 -1.119 ns after its antenna stage, M4 -0.292 and M5 -0.325 ns before theirs), but it reads far too well: M3's trial gave +0.494 ns and 21 pins, its routed database -1.119 ns and 46 pins; M5's trial gave +1.153 ns on the mapper registers and 26 pins, its routed database -0.338 ns and 57. A mapping is therefore judged by ``make slice-metal-paths`` on the routed database, whose pin counts equal the sign-off's (186 and 14 on M2).

Antenna repair
~~~~~~~~~~~~~~

A diode would be a new cell and jumpers can't be added once the nets are routed in detail, so a net over the antenna rule takes the input of the free combinational spare nearest its failing pin as added gate area, and is routed again. M5 had 2 nets over the rule (``metal_overflow_1_term1`` and macropixel 3's new drop D); spares 6.9 and 41.9 um away mended both (``metal_antenna.tsv``). M2 and M4 took only inverters, NAND2s, NOR2s and buffers, which in M4 lay 108 to 182 um away once the change had used the nearby ones, and a mapped register's D gate lost 0.6 ns to the wire; any combinational type is now taken.

Timing and electrical limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-metal-paths``, each database on its own extracted parasitics (OpenRCX, the kit's rules), functional mode:

========================  ===========  ==========  ==========  ==========  ==========
Figure                    SP1          M2          M3          M4          M5
========================  ===========  ==========  ==========  ==========  ==========
Capture to mapper, ss     +1.948 ns    -0.475 ns   -0.367 ns   +0.286 ns   +0.366 ns
Mapper to queue, ss       +9.408 ns    +9.385 ns   +9.389 ns   +9.404 ns   +9.392 ns
Whole slice, ss           +0.552 ns    -1.222 ns   -1.119 ns   -0.875 ns   -0.338 ns
Capture to mapper, ff     +0.207 ns    +0.252 ns   +0.252 ns   +0.257 ns   +0.257 ns
Mapper to queue, ff       +0.209 ns    +0.209 ns   +0.210 ns   +0.209 ns   +0.209 ns
Whole slice, ff           +0.117 ns    +0.120 ns   +0.117 ns   +0.117 ns   +0.117 ns
Pins over slew, ss        0            186         46          51          56
Pins over capacitance     0            14          0           0           1
========================  ===========  ==========  ==========  ==========  ==========

Setup is slack at ss and hold at ff. M2's and M5's columns are also their sign-offs' figures; M2's pin counts and M3's and M4's figures come from the same STA set-up run by hand on their saved databases, before ``paths.tcl`` counted pins. ff has no pin over either limit in any run.

The sign-off of M5 reads setup -0.339 ns from ``u_registers/range_offset[0]`` to ``g_macropixel[1].u_mapper/mapped_drop``, 2 of 5,222 endpoints missing by 0.426 ns in all, both in macropixel 1. Its mapped and drop registers lie 60 to 80 um from the nearest groups (x 53 to 86 um and 207 to 233 um), so the weak old drop D driver (``_266_``, an ``a21oi_1``) reaches its inverter at 1.34 ns slew before the change's two gates. The other macropixels meet setup. 56 pins break the slew limit at ss (worst 1.889 ns, ``spare_10_19_inv_2/A``, the antenna load on a term net that runs from the top row to a NOR in the second) 9 of them are ``captured_code`` outputs whose terms lie in the second row, and most of the rest are the other loads on those nets and on long spare nets; one output breaks the capacitance limit (``spare_16_3_nand4_2/Y``, 113.8 fF against 87.0 fF). At tt and ff every pin is within both limits.

Cost: the change adds no cell (28,825 placed cells, utilization 66.88% as in SP1); wire length grows by 21,353 um to 1,079,015 um (met1 +2,395, met2 +4,582, met3 +5,849, met4 +8,527 um, met5 none) and vias by 1,842; workload power at tt by 0.021 mW to 7.155 mW; leakage and the static drop (0.132 mV) are unchanged (``scripts/spare_cost.py`` reads the same reports). The sign-off counts 973 nets whose wires differ from the spare base's, since the router moves the neighbours of the 264 nets that lost their wires.

Sign-off
~~~~~~~~

The own checks of M5 with TM2 (``make own-checks-metal``) pass for four-state reset on RTL, netlist and layout, scan shift through every chain of both levels, the IR sum (0.74%) and the level checks; flat timing fails on the slice's setup miss (-0.339 ns at ss, func mode), with no slice port budget overrun and +0.097 ns hold at ff. ``make top-metal`` rebuilt the spare top on the way (the spare stage again removed 817 fill cells and inserted 5 diodes, as in TSP1); its sign-off, run again without ``--record`` (TSP2), gave SIGNOFF PASS with 32 checks, the record check against TSP1 included, and the same setup slack, +0.504 ns.

=============  =========================================================================================================
Run            Verdict
=============  =========================================================================================================
Slice, M1      FAIL: antenna (4 nets), slack (-1.221 ns), electrical (185 slew and 14 capacitance pins)
Slice, M2      OPEN: slack (-1.223 ns) and electrical (186 slew, 14 capacitance pins), listed; 28 pass, among them antenna, equivalence, LVS and frozen
Slice, M5      OPEN: slack (-0.339 ns, 2 endpoints) and electrical (56 slew, 1 capacitance pin), listed; 27 pass, among them antenna, equivalence, LVS and ``[frozen]`` with ``base_layers``; recorded
Top, TM1       OPEN: only levels, on M2's verdict; 31 checks pass
Top, TM2       OPEN: only levels, on M5's verdict; 30 checks pass, among them ``[frozen]`` with ``base_layers``, netlist, placement and clock tree; setup +0.500 ns, hold +0.097 ns, static drop 13.06 mV; recorded
Release runs   ``--release`` on M5 and TM2: SIGNOFF FAIL, since release allows no open item; 28 and 31 checks pass, the record check included; slack and electrical (slice) and levels (top) fail
=============  =========================================================================================================

Earlier mappings
~~~~~~~~~~~~~~~~

M1 and M2 (release 1.1, commit 43b40ef) built the AND from three ``nand4_2`` and a ``nor3_2``, and the D logic from ``inv_2`` and ``nor2_2`` (mapped) and ``a21oi_2`` and ``inv_2`` (drop), 8 spares a macropixel, each gate type taken closest-first. The top row of groups holds 10 NAND4 and 5 A21OI against 24 and 8 needed, so most gates came from the second and third rows, a median 133 um and at most 379 um from the drop register, and the old drive-1 D drivers and the code registers drove those wires (2.50 ns slew at ss). M2 added 4 spare inputs as antenna load to M1.

M3 put the D logic first in the choice, near the registers, and built P and Q as in M5, with the mapped D as ``a21oi(P, Q, mapped_n)`` and the drop D as ``o21ai(mapped_n, mapped D, drop_n)``: the pin counts fell to 46 and 0, but the drop path grew to four gates and setup stayed at -1.119 ns. M4 cut the depth to two gates (an inverter and a NOR2 for the mapped register): -0.292 ns before its antenna stage and -0.875 ns after it, whose far loads slowed a NOR-type gate on a mapped register's D. M5 ends both D paths in a NAND or an inverter and takes near antenna loads. M3's change stage wrote its database and then stopped on a line of the script that was being edited during the run; its database was finished and timed but not signed off. M3 and M4 ran at 8 threads, as M5.

Miss and cause
~~~~~~~~~~~~~~

The metal-only change is a listed miss at the slice (``signoff/pending``) and so at the top's level check. The spares within reach can build the logic; they can't place it close enough to two weak drivers. The spare plan asks for a group within about 100 um of every register and gets one within 92.3 um, but macropixel 1's drop D driver, an ``a21oi_1``, lies 60 to 80 um from every group and reaches its inverter at 1.34 ns slew, and the 96 code registers need 96 NAND inputs in the row of groups beside them, whose 45 NAND-type spares offer 115 inputs in all while the D and overflow logic, which must stand there too, took 24 of them (terms got 21 cells and 63 bits). A base-layer change that adds a row of groups along the mapper and code registers, or that sizes up the old D drivers, is what we expect to close it; it was not made.
