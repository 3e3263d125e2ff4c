Slice ECO for the neighbour hold-off
====================================

The neighbour hold-off (interface specification, "Neighbour hold-off") was applied as an ECO to the routed slice of run S5. The result is run E1 in ``build/macropixel_slice_eco``, built by ``make slice-eco``. The outline, the pins and their order, the supply grid, the taps, the clock tree's cells and the placement of every unchanged cell come from S5. The signal wiring was routed again, for the reasons given under "What failed".

Method
------

The patched RTL from ``make eco-sources`` was synthesised with the slice's own ORFS settings (slang, hierarchical, ABC area script). It gave 23,473 cells, as in the late-change note, and it is the reference for every check below. A second synthesis of the same RTL takes its macropixel from an overlay in ``flow/eco``, in which the frozen timer and enable next state sits in a module of its own and the hold-off only selects past it:

- ``timer[s]`` takes ``hold[s] ? (reset ? 0 : NEIGHBOUR) : frozen_timer_d[s]``
- ``pix_enable[s]`` takes ``hold[s] ? ~reset & enable terms & (NEIGHBOUR == 0) : frozen_enable_d[s]``
- ``hold[s]`` is ``~win[s] & held[s] & (NEIGHBOUR >= timer[s])``

This is the function of the patched RTL. The winner still loads RECHARGE through the frozen logic, and a held timer that does not load counts down as before.

``flow/eco/cone_patch.py`` compares the frozen routed netlist with the overlay's synthesis register by register. Both netlists are simulated on 65,536 random vectors, with every register output and input port as a variable. Registers are matched by name, a register with a generic name by the name of its output net in the frozen synthesis, and a register whose reset moved out of the flop by its name without the cell-type suffix. A register input whose signature differs is a changed endpoint, and its cone is copied from the synthesis. A net whose function an existing net already carries (or its complement, through one inverter) is taken from the routed slice instead, the nearest first. Old cells that then drive nothing are swept. The frozen next state is found this way as the nets already on the timer and enable D pins, so only the hold-off is added.

``flow/eco/slice_eco.tcl`` applies the patch to the ``5_route.odb`` of S5:

- fillers out, new cells and nets in, the changed D pins moved to the new nets, dead cells and the antenna diodes on their nets out
- the five NEIGHBOUR flops as ``sdfxtp_1``, on the clock net and scan enable of their RECHARGE twins, each put into the chain ahead of the scan flop nearest to it
- the new cells placed by ``global_placement -incremental`` (density 0.72) with every frozen cell locked
- ``repair_design``, then ``repair_timing`` for setup and for hold (margin 0.05 ns), on placement parasitics
- ``detailed_placement`` with every unchanged cell locked, and set back to PLACED after it, so that only new and resized cells move

Before routing, the netlist is written and compared with the reference synthesis on random vectors. Then:

- ``flow/eco/eco_route.tcl`` routes every signal net again (global route with antenna repair, detailed route, antenna repair after it), puts in fillers and runs ``global_connect``
- ``flow/eco/paths.tcl`` extracts the routed slice at ss_100C_1v60 and ff_n40C_1v95 with the kit's OpenRCX rules
- ``flow/eco/eco_repair.tcl`` reads both parasitics and runs ``repair_design`` and ``repair_timing`` again, legalizes with the unchanged cells locked, clears the wires of the nets it touched and routes them, and writes ``5_route.odb``
- ORFS runs ``do-finish do-gds`` in the ECO's own work folder with the slice's fill and layer map, and ``slice-eco-paths`` reports the capture-to-timer paths of S5 and E1

Patch
-----

========================================  ==================
Figure                                    E1
========================================  ==================
Register inputs compared                  2,857
Register inputs changed                   773
Cells copied from the overlay             4,684
Existing nets reused by the patch         1,876
========================================  ==================

The changed inputs are the 80 timer and 16 ``pix_enable`` D pins of each macropixel and ``rsp_data[12:8]`` in the register block, where HOLDOFF reads back NEIGHBOUR. Each macropixel gained 572 to 576 cells (about 36 a subpixel: the 5-bit compare, the neighbour OR, and the 5-bit and enable selects) and the register block 82.

Result
------

The change figures are the sign-off's own, from its ``[frozen]`` comparison with S5, in which the antenna diodes that the flow put in count as added. Slack is the sign-off's worst in the functional mode, each database on its own extracted parasitics. Utilization is the design area of the ORFS report over the core.

======================================  ===========  ================  ===========
Figure                                  S5           E1 before repair  E1
======================================  ===========  ================  ===========
Cells added (sign-off)                  ``-``        4,787             4,800
Cells removed (sign-off)                ``-``        125               125
Cells resized (sign-off)                ``-``        9                 136
Cells moved (sign-off)                  ``-``        463               524
Nets rerouted (sign-off)                ``-``        17,799            17,952
Cell area (sign-off), um2               182,389      205,911           207,002
Utilization                             57.0%        64.1%             64.4%
Wire length, um                         610,763      1,025,880         1,032,655
Router violations                       0            0                 0
Setup, func, ss_100C_1v60               +1.298 ns    -0.801 ns         -4.824 ns
Hold, func, ff_n40C_1v95                +0.004 ns    +0.011 ns         +0.010 ns
Pins over the slew limit, ss_100C_1v60  0            1,934             341
======================================  ===========  ================  ===========

The five NEIGHBOUR flops went into chains 1 and 2 ahead of their nearest scan flops, which made the chains 634, 636, 638 and 635 flops long (634, 635, 634 and 635 before). Each takes its clock from the leaf net of its RECHARGE twin in the register block.

The first route after the patch (before the repair round) was clean in the router and passed equiv, frozen, drc, lvs, antenna, gatesim and the bench in a sign-off run, but it failed electrical and slack at ss_100C_1v60::

    slew/func/ss_100C_1v60          1934 pins over; worst g_macropixel[0].u_macropixel/eco_2052_/B2 2.175 ns (at most 1)
    capacitance/func/ss_100C_1v60   12 pins over; worst g_macropixel[0].u_macropixel/timer[71]$_SDFF_PP0_/Q 149.3 fF (at most 102.5)
    output_setup/func/ss_100C_1v60  -0.80089 ns (at least 0), reset$_DFF_P_/Q to scan_out[0]

The timer outputs now also feed the compare, and with the new cells packed in around the frozen ones the wiring grew from 610,762 um to 1,025,879 um. The placement parasitics that the first repair used saw none of that, and the reset tree, which the enable selects load as well, slowed ``scan_out[0]``, which hangs off it behind the last flop of chain 0. The repair round on extracted parasitics was added for this.

Capture to timer
----------------

The capture registers are ``captured`` and ``captured_subpixel[3:0]`` of each macropixel, the timers ``timer[0]`` to ``timer[79]``. The figures are the worst path of each group, from ``slice-eco-paths`` (``flow/eco/paths.tcl``), each database on its own OpenRCX parasitics with the functional SDC.

=============================  ===================  ===============  =================  ===============
Paths                          Check                S5               E1 before repair   E1
=============================  ===================  ===============  =================  ===============
Capture to timer               setup, ss_100C_1v60  +8.402 ns        +4.735 ns          +5.311 ns
Capture to timer               hold, ff_n40C_1v95   +0.212 ns        +0.185 ns          +0.186 ns
NEIGHBOUR to timer             setup, ss_100C_1v60  ``-``            +3.442 ns          -4.358 ns
NEIGHBOUR to timer             hold, ff_n40C_1v95   ``-``            +0.776 ns          +0.740 ns
=============================  ===================  ===============  =================  ===============

The capture path lost 3.1 to 3.7 ns: the frozen next state now passes a select, and the timer outputs carry the compare's load over longer wires. The repair round cost the NEIGHBOUR paths 7.8 ns. Of the 13 buffers that it added, 8 are ``clkdlybuf4s15_1``, a delay cell, put in as fanout buffers on the NEIGHBOUR distribution, each driving up to 23 loads at 4 to 6 ns of slew::

    fanout3152/X (sky130_fd_sc_hd__clkdlybuf4s15_1)   fanout 23   slew 5.887   delay 4.836
    fanout3148/X (sky130_fd_sc_hd__clkdlybuf4s15_1)   fanout 21   slew 4.340   delay 3.628

These paths end at the ``pix_enable`` and timer registers of every macropixel (TNS -1,492 ns at ss_100C_1v60). ``flow/eco/eco_repair.tcl`` now keeps the delay cells out of ``repair_design`` and the setup repair and lets only the hold repair use them. A trial of that script on the same routed slice reported +0.67 ns of setup and +0.12 ns of hold after repair, on placement parasitics for the new nets. It was stopped before routing for lack of time, so the databases in ``build/macropixel_slice_eco`` still come from the earlier version of that one script.

What failed
-----------

The plain cone copy came first: the changed cones copied from the synthesis of the patched RTL itself. Its ABC mapping shares almost nothing with the frozen one, so the copy brought 7,091 cells (876 a macropixel) and swept 2,957, with 9,751 nets to route. It could not be routed in the frozen slice:

- ``global_route -end_incremental`` after the edits stopped with a segmentation fault in ``updateDirtyRoutes``. A debugger was attached to the process at the time, so the fault is not shown to be the tool's.
- A global route of the open nets with the frozen wires kept ended with 33,330 overflows under the slice's derating (met1 at 142%, met2 at 126%) and 17,549 under a flat 0.1. The detailed router's first pass then had done a fifth of the slice after 17 minutes, so it was stopped.
- With every signal wire removed, the global route still had overflow after 30 iterations, with the slice's derating and with the lighter set (0.45, 0.35, 0.1, 0.1), and went on to take the clock nets' non-default rules off. The new nets alone had 441,500 um of half-perimeter, as much as the rest of the slice.

The overlay keeps the frozen cones and adds only the selects, which left 370 overflows and let detailed routing start. Two tool traps remain in the flow and are worked around in ``flow/eco/eco_route.tcl``:

- ``repair_antennas`` crashed (signal 11 in ``setDiodeLoc``). It names diodes ``ANTENNA_<n>`` from the first free number and gets no instance for a name that is taken further up, and the 166 diodes removed with dead nets left such gaps. The 72 highest-numbered diodes are renamed into the gaps first.
- Its own incremental global route stopped with GRT-0232 (congestion too high) until it was given ``-allow_congestion``. The cone-copy trial crashed in the same way just after putting in 33 jumpers, and ``-diode_only`` keeps jumpers out.

Because every signal wire was routed again, the sign-off counts 17,952 nets as rerouted, and the global router took the non-default rule off 7 clock nets (``clk``, the roots ``clknet_0_clk`` and ``clknet_0_clk_regs``, and the root nets of four gated macropixel clocks), which are now routed at default width and spacing.

Sign-off
--------

``signoff run signoff/macropixel_slice_eco.toml -j 8 --out build/macropixel_slice_eco/signoff`` on E1 gave SIGNOFF FAIL, with 26 checks passed, among them equiv (against the reference synthesis), rtl, frozen (ports, pins, pin order and outline as in S5), drc, lvs, routing, gatesim, bench, coverage and mutants. These failed::

    slack       setup/func/ss_100C_1v60 -4.824 ns, u_registers/neighbour[4]$_SDFFE_PP0P_/Q to
                g_macropixel[1].u_macropixel/pix_enable[0]$_SDFF_PP0_/D; 492 of 5222 endpoints miss
    electrical  slew/func/ss_100C_1v60 341 pins over, worst 5.888 ns; capacitance 8 pins over, worst fanout3152/X
    antenna     net3155 on met3 (ratio 2922.73, at most 2773.88), net3154 on met3 (715.27, at most 400.00)
    record      no row for macropixel_slice_eco in runs/signoff.csv

The same run on the database before the repair round (a copy of the configuration pointed at it, kept under ``build/macropixel_slice_eco``) passed antenna and failed slack (-0.801 ns at ``scan_out[0]``), electrical (1,934 slew pins) and record. The slack and electrical failures of E1 come from the delay cells above. The two antenna nets lie behind buffers that the repair round added on the NEIGHBOUR distribution, and its antenna repair left them. E1 is therefore not a sign-off candidate. The next run of ``make slice-eco`` repeats the repair round with the corrected script, and its result must pass slack, electrical and antenna before a record row is written.

Runs E2 and E3
--------------

E2 repeats E1's repair round with the corrected script on the same routed slice (``eco_routed.odb``), and adds three fixes that the top's repair stage needed as well:

- The repair reads placement estimates first and the extraction over them, so that a net which it makes or changes is estimated from placement. Without that, its new nets had no wire (EST-0027). Fillers come out before the estimate, since an edit after it stops the repair with EST-0104.
- The ports are timed against the sign-off budgets (``constraints/macropixel_slice.budgets.sdc``), each minimum taking the smallest of its corners' values. E1's repair had seen only the plan's budgets, so it could not see the -0.80 ns on ``scan_out[0]``. The scan inputs keep the plan's budget, because this session leaves ``scan_en`` free at the functional period.
- ``repair_design`` aims 10% under the limits.

E2's round found 430 slew violations, resized 413 cells and put in 40 buffers, and rerouted 1,178 nets in 76 minutes at 6 threads. Its sign-off run (not recorded) failed electrical (97 pins over the slice's 1 ns, worst 1.18 ns, mostly timer outputs), one antenna net (``eco__0607_`` on met3, ratio 807 against 400) and the ``sdc`` check, whose port entries in ``signoff/macropixel_slice_eco.toml`` still held an earlier set of budgets. ``scripts/derive_budgets.py`` now writes the entries into both slice configurations.

E3 is a second round on E2's routed result and its own extraction: 53 slew violations, 53 cells resized, 3 buffers, 192 nets rerouted (65 minutes). Its sign-off run (``make signoff-slice-eco``, not recorded) passed 28 checks, among them slack, antenna, equiv, frozen, drc, lvs, gatesim and bench, and failed only electrical and record::

    slew/func/ss_100C_1v60: 43 pins over; worst place2697/A 1.112 ns (at most 1), place2700/A 1.112 ns (at most 1)

=====================================  ===========  ===========  ===========
Figure, functional mode                E1           E2           E3
=====================================  ===========  ===========  ===========
Setup, ss (repair stage's view)        -4.824 ns    +0.218 ns    +0.215 ns
Hold, ff (repair stage's view)         +0.010 ns    +0.119 ns    +0.118 ns
Capture to timer, setup, ss            +5.311 ns    +5.282 ns    +5.238 ns
NEIGHBOUR to timer, setup, ss          -4.358 ns    +3.426 ns    +2.939 ns
Slew pins over 1 ns, ss (sign-off)     341          97           43
Antenna nets (sign-off)                2            1            0
=====================================  ===========  ===========  ===========

The pins left in E3 were under the limit when its round started. They sit on the slice's scan-enable buffers (``place2697`` and its neighbours) and on the NEIGHBOUR selects of macropixel 7, whose nets the round's rerouting lengthened. A third round therefore aims 25% under the limits (run E4).

Run E5: the whole target from an empty folder
---------------------------------------------

After the machine was replaced, ``make slice-eco`` ran for the first time from an empty build folder, on the rebuilt frozen slice S8 (equal to S5). Its stages reproduced the earlier runs: the patch check compared 2,862 endpoints on 65,536 random vectors with 0 differences, the routing stage routed 28,649 nets (6,743 changed) with 0 left open, and the first two repair rounds gave E2's and E3's counts and slacks exactly (430 and 53 slew violations found; +0.218 and +0.215 ns of setup, +0.119 and +0.118 ns of hold). Times: patch and placement a few minutes, routing 80 minutes at 8 threads, each repair round 35 to 62 minutes at 10 threads.

The third round, at a 25% margin, found 418 slew violations, resized 407 cells and added 14, and routed 1,232 nets again. Sign-off's electrical and antenna checks on its finished database (``--only``, not recorded) gave 11 slew pins over 1 ns at ss (worst 1.157 ns) and 5 antenna nets (worst ratio 898 against 400, on met3).

Edge clearance
~~~~~~~~~~~~~~

A trial of the top's ECO on E3's slice (its own build folder, not recorded) failed routing and LVS of the whole macro: 51 spacing and short violations on met1 to met4 at slice 3's east edge (x = 3,059.7 to 3,060.0 um), between the slice and the top's wires beside it. The frozen slice keeps every wire at least 0.99 um inside its west and east edges, and its abstract's obstructions end there, so the top routes beside it. The ECO's routing had put wires of 11 nets into that margin (the worst at x = 0.16 um and at 739.45 um, 0.23 um from the east edge), and the changed slice's abstract then covered 0.065 to 739.615 um.

``flow/eco/eco_edge.tcl`` is now a stage after the last repair round: it finds every net with a wire or via in the margins, blocks the margins on met1 to met4, routes those nets again with an antenna round, removes the blockages and fails if any wire is left there. On E3 it routed 11 nets again and left none; on E5's third round it routed 14 nets again (7 antenna violations repaired with 12 diodes) and left none. Its detailed routing took 24 minutes at 10 threads, most of it in the last two violations.

Result of E5
~~~~~~~~~~~~

=====================================  ===========  ===========  ===========  ===========
Figure, functional mode                E3           E5 round 3   E5           Frozen S7
=====================================  ===========  ===========  ===========  ===========
Setup, ss (``slice-eco-paths``)        +0.215 ns    +0.138 ns    +0.138 ns    +0.257 ns
Hold, ff (``slice-eco-paths``)         +0.118 ns    +0.118 ns    +0.118 ns    +0.055 ns
Capture to timer, setup, ss            +5.238 ns    +5.705 ns    +5.684 ns    +8.402 ns
Capture to timer, hold, ff             +0.187 ns    +0.193 ns    +0.192 ns    +0.212 ns
NEIGHBOUR to timer, setup, ss          +2.939 ns    +2.385 ns    +2.360 ns    ``-``
NEIGHBOUR to timer, hold, ff           +0.743 ns    +0.706 ns    +0.705 ns    ``-``
Slew pins over 1 ns, ss (sign-off)     43           11           16           0
Capacitance pins, ss (sign-off)        0            0            1            0
Antenna nets (sign-off)                0            5            0            0
Nets in the edge margins               11           14           0            0
=====================================  ===========  ===========  ===========  ===========

The edge stage closed the antennas and the margins, but it routed ``timer[35]`` of macropixel 0, which runs beside the west edge, round the blocked margin after the last repair, and that net now carries 243 fF behind an ``sdfxtp_1`` (1.898 ns at the compare cells and diodes it loads). These 16 slew pins and the one capacitance pin are in ``signoff/pending`` with the three attempts behind them. A repair round after the edge stage, or the clearance kept in every routing step of the ECO from the start, is the next step. The whole sign-off run of E5 is below.

Sign-off of E5
~~~~~~~~~~~~~~

``signoff run signoff/macropixel_slice_eco.toml -j 6 --record`` (excerpt in ``macropixel_slice_eco_signoff.txt``, figures in ``signoff.csv``) gave SIGNOFF OPEN: 28 checks passed, among them frozen (ports, pins, pin order and outline: 0 changes against S5), equiv, drc, lvs, antenna, routing, slack, gatesim, bench, coverage (98.01% of lines, 98.72% of branches) and mutants (93.33%, control 95%), and only the electrical check is open, on its two pending rows::

    slew/func/ss_100C_1v60: 16 pins over; worst ANTENNA_1219/DIODE 1.898 ns (at most 1)
    capacitance/func/ss_100C_1v60: 1 pins over; worst g_macropixel[0].u_macropixel/timer[35]$_SDFF_PP0_/Q 243.3 fF (at most 194.1)
    SIGNOFF OPEN macropixel_slice_eco (not signed off): 28 passed; open: electrical

Setup +0.139 ns at ss, hold +0.117 ns at ff, port skew 0.103 ns, clock slew 124.5 ps, 7.12 mW, static drop 0.0073% (0.13 mV), 65.3% utilization, 1,045,390 um of wire, 23,473 synthesized cells.

Run E6: a fourth round after the edge stage, on the late change's own budgets
----------------------------------------------------------------------------

E6 goes after E5's open electrical check at its cause. ``timer[35]`` of macropixel 0 was left long because the
edge stage rerouted it after the last repair round, so the chain now runs: rounds 1 to 3, the edge stage, a
fourth repair round (25% margin) with met1 to met4 blocked within 0.99 um of the west and east edges while it
routes (``ECO_EDGE_CLEARANCE`` in ``flow/eco/eco_repair.tcl``), and the edge stage again as the check. The fourth
round repairs against the changed slice's own port budgets (``make budgets-eco`` on E5 and TE2,
``doc/budgets.rst``); rounds 1 to 3 ran before those budgets existed, on the frozen slice's.

E6 started from E5's databases. The first three rounds' scripts and inputs are unchanged for those rounds (they
run without ``ECO_EDGE_CLEARANCE`` and on the frozen budgets), so their outputs were touched in order to keep their
dates after the edit, and E5's edge-stage output was copied as ``eco_edged.odb``; make then ran the fourth round,
the edge check and the finishing (``make slice-eco NUM_CORES=8``, about 40 minutes).

The fourth round found 80 slew violations and 1 fanout violation at its margin, resized 75 cells, put in 5
buffers, then 40 hold buffers (its first hold slack was +0.03 ns against the new array-input minimum of -0.29 ns
at ss), and routed 344 nets again. The edge check found 0 nets in the margins.

=====================================  ===========  ===========  ===========
Figure, functional mode                E5           E6           Frozen S7
=====================================  ===========  ===========  ===========
Setup, ss, sign-off (own budgets)      +0.139 ns    +0.027 ns    +0.257 ns
Hold, ff, sign-off                     +0.117 ns    +0.116 ns    +0.056 ns
Capture to timer, setup, ss            +5.684 ns    +5.610 ns    +8.402 ns
Capture to timer, hold, ff             +0.192 ns    +0.192 ns    +0.212 ns
NEIGHBOUR to timer, setup, ss          +2.360 ns    +1.580 ns    ``-``
NEIGHBOUR to timer, hold, ff           +0.705 ns    +0.705 ns    ``-``
Slew pins over 1 ns, ss (sign-off)     16           0            0
Capacitance pins, ss (sign-off)        1            0            0
Antenna nets (sign-off)                0            0            0
Nets in the edge margins               0            0            0
Utilization                            65.3%        65.5%        57.0%
=====================================  ===========  ===========  ===========

E5's setup figure was read against the frozen budgets and E6's against the changed slice's own. E6's worst setup
path is ``scan_out[0]`` in the functional mode, whose budget is 9.48 ns (frozen 9.54 ns); the capture-to-timer
figures come from ``make slice-eco-paths``.

Sign-off of E6
~~~~~~~~~~~~~~

``signoff run signoff/macropixel_slice_eco.toml --only electrical`` (its own folder, not recorded) passed with
the two rows of E5 still pending and failed on them, since nothing fails under them; the rows were removed. The
whole run, ``signoff run signoff/macropixel_slice_eco.toml -j 8 --record`` (excerpt in
``macropixel_slice_eco_signoff.txt``, figures in ``signoff.csv``), gave::

    SIGNOFF PASS macropixel_slice_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

Setup +0.027 ns at ss, hold +0.116 ns at ff, port skew 0.104 ns, clock slew 124.9 ps, 7.13 mW, static drop 0.0074%
(0.13 mV), 65.5% utilization, 1,048,620 um of wire, 23,473 synthesized cells; coverage 98.01% of lines and 98.72%
of branches, mutants 93.33% (control 95%).

Budgets derived again on TE3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO on E6 and the new frozen top T22 (run TE3) moved the boundary at ``u_slice3``'s scan pins, and flat
timing of the late change found 3 figures per mode at ss over the first derivation's budgets (setup, at most
0.053 ns at ``scan_in[3]``). ``make budgets-eco`` on E6 and TE3 wrote new sign-off budgets (``doc/budgets.rst``),
which give ``scan_out[0]`` a budget of its own. The fourth round's budgets stay as they were, in
``constraints/macropixel_slice_eco.repair_budgets.sdc``. The whole sign-off run of E6 against the new budgets
(``-j 8 --record``, excerpt in ``macropixel_slice_eco_signoff.txt``) gave SIGNOFF PASS with 29 checks passed,
setup +0.557 ns at ss and hold +0.116 ns at ff; every other figure is as above. ``make flat-timing-eco`` then
passed with no overrun (``top_eco.rst``).

Not checked
-----------

- ``make slice-eco`` ran from an empty folder once (E5), but the edge stage was added after its third round had finished: that round's output was moved to ``eco_repaired_3.odb`` by hand and the target run again, which ran only the edge stage and the finishing. E6's fourth round and edge check ran on E5's databases (see above). The whole chain of four rounds then ran from an empty folder in run C1 (``clean_signoff.rst``), with every stage's record and the final DEF and netlist equal to E6's.
- The scan chains of E1 to E3 were counted in the database only. Those of E5 were shifted in simulation through the changed slice's netlist and the top's (``make scan-shift-slice-eco``, ``scan-shift-top-eco``: PASS, ``top_eco.rst``).
- Placement was not held exactly: the antenna repair legalizes its own diodes and moved 457 unchanged cells to make room for them, and the repair round moved the cells it resized. The sign-off's ``[frozen]`` table keeps ports, pins, pin order and outline only.
