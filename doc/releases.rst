Release history
===============

A release is a commit of this repository whose configurations were signed off by the ``signoff`` command and whose figures are recorded in ``runs/signoff.csv``. Releases are named by short commit hash, because a fresh clone carries no tags. Some figures of a release were recorded in the commits just after it, which add run records and notes, and those commits are named in each section. The runs are described in the run table (``runs/runs.rst``) and in the run records beside it.

=======  =======  ============================================  ==========================
Release  Commit   Signed off at both levels                     Open
=======  =======  ============================================  ==========================
1.3      f18ca28  frozen design, late change, spare base,       metal-only change (M8, TM3)
                  base-layer change (R1, TR1)
1.2      e87574e  frozen design, late change, spare base        metal-only change (M8, TM3)
1.1.1    f398fce  frozen design, late change, spare base        metal-only change (M5, TM2)
1.1      43b40ef  frozen design, late change, spare base        metal-only change (M2, TM1)
1.0      321a435  frozen design, late change                    nothing
=======  =======  ============================================  ==========================

Release 1.3, commit f18ca28
---------------------------

Release 1.3 signs off the overflow change as a base-layer change on M8's routed layout. A ``buf_2`` beside the driver of each of the three nets over the slew limit at ss takes the loads beyond 90 um, in place of fill, and only the changed nets are routed again. The runs are described in ``runs/respin.rst``, and the plan's "Spare cells" section says what M8 showed about the spare mix. The flow is that of commit f7a0f49, and the release is commit f18ca28, which the clean run C4 checked out. Since commit 4ea428f the shift mode times ``scan_en``. Under it R1 and TR1 were rebuilt and signed off again at 06b4960 with the same figures, and ``signoff run --release`` passed on both (``runs/scan_enable_timing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - Verdict
     - Main figures
     - Run
   * - ``macropixel_slice_respin``
     - SIGNOFF PASS, 29 checks, among them ``[frozen]`` against M8 with logic, placement and clock tree kept, equivalence with the changed RTL's synthesis, LVS, antenna and DRC. Recorded.
     - 3 buffers added, none moved, 63 nets routed again, 0 slew pins at ss (worst 0.950 ns), setup +0.552 ns, hold +0.116 ns
     - R1
   * - ``tdc_readout_respin``
     - SIGNOFF PASS, 31 checks, among them ``[frozen]`` against the spare top with ``base_layers`` kept and ``levels`` on R1's PASS. Recorded.
     - the spare top with R1's views and GDS, setup +0.501 ns, hold +0.097 ns, power 126.36 mW, static drop 0.727%
     - TR1

Closed:

- The overflow change is signed off at both levels, as R1 and TR1.
- The own checks of R1 with TR1 pass (four-state reset, scan shift with the flag capture, flat timing, IR of both levels and the level checks), and the hand-off views read back +0.552 ns (slice) and +0.499 ns (top) at ss.
- Run C4, ``make signoff`` of all ten configurations from a fresh clone of f18ca28 with an empty build folder and an empty HOME, gave SIGNOFF PASS for the eight configurations of the frozen design, the late change, the spare base and the base-layer change, and OPEN for M8 and TM3 on their two listed rows, each with the record check passing. All 150 sign-off figures equal those in ``runs/signoff.csv``, the final DEFs and netlists are byte-equal to the recorded runs', and the own checks pass on all five variants. It was stopped once by the end of a working session and continued by the same command in the same clone, 4 h 49 min and 1 h 31 min, exit status 0 (``runs/clean_signoff.rst``).
- ``signoff run --release`` on C4's databases gives SIGNOFF PASS on the eight configurations without an open item (29 to 32 checks).
- The README is cut to the design, its targets, the configurations and the status, and the release history moved here, with every release named by its commit.
- ``.ci/run`` passed from a fresh clone of commit ad19640 (the CI targets as at f18ca28) with an empty HOME on an idle machine in 7 minutes 27 seconds at its default threads.

Open:

- The metal-only change itself (M8, TM3) still misses the slew limit at ss, so its two rows stay in ``signoff/pending``.
- C4 is not one uninterrupted invocation, and ``--release`` runs ran beside it, so its stage times are not those of an idle machine.
- Of the hand-off views, only the base-layer change's were written from C4's databases (``make handoff VARIANT=respin``: timing views, abstracts and netlists byte-equal to R1 and TR1's, read back +0.552 ns and +0.499 ns at ss).

The figures come from runs R1 and TR1, recorded at commits f7a0f49 and 1fba39b, and from C4, recorded at the commit that adds its record to ``runs/clean_signoff.rst``. The commits after f18ca28 add the layout picture of R1 and its make target, the ``--release`` record of R1 and TR1, the help text and run notes; none changes a target that ``make signoff`` runs.

Release 1.2, commit e87574e
---------------------------

Release 1.2 maps the metal-only overflow change a third way, on the same spare base (SP1, TSP1) and with no base-layer change. Each macropixel's overflow flag is registered in a spare flip-flop beside the mapped word and gates the mapper's outputs in the next cycle (*Gretna-TDC readout plan*, section "Bin mapping"). The RTL patch in ``eco/overflow`` has that structure, and its review is RF-1 to RF-12 in the design review. The runs are described in ``runs/metal_change.rst``.

The metal-only change is still not signed off. Run M8 meets setup (+0.554 ns at ss) and hold (+0.116 ns at ff) and passes equivalence, LVS, antenna, DRC and ``[frozen]`` with ``base_layers``, but 12 pins on 3 nets stay over the slew limit at ss (worst 1.148 ns against 1 ns). It is the third well-founded mapping that misses, after M2 and M5, so the miss stays in ``signoff/pending`` with M8's figure and cause, and the release goes on from M8.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - Verdict
     - Main figures
     - Run
   * - ``macropixel_slice_metal``
     - SIGNOFF OPEN. Only electrical (slew at ss) fails, and it is listed. 29 checks pass, among them equivalence, LVS, antenna and ``[frozen]`` with ``base_layers``. Recorded.
     - 114 spares, 8 flags on the chains, setup +0.554 ns, hold +0.116 ns, capture to mapper +1.588 ns, code to flag +8.453 ns and mapper to queue +7.921 ns at ss, 12 slew pins and no capacitance pin over at ss
     - M8
   * - ``tdc_readout_metal``
     - SIGNOFF OPEN. Only ``levels`` fails, on the slice's verdict. 30 checks pass, among them ``[frozen]`` with ``base_layers``, netlist, placement and clock tree. Recorded.
     - the spare top with M8's views and GDS, setup +0.501 ns, hold +0.097 ns, power 126.36 mW
     - TM3

Closed in release 1.2:

- The overflow flag is registered, so the capture-to-mapper cycle keeps +1.588 ns at ss (M5 had +0.366 ns) and the slice meets setup and hold. Each flag is a spare flip-flop on its mapped register's leaf clock (skew within 0.060 ns). It sits on a slice chain behind a spare MUX2, so every flip-flop of the change is scanned (chains of 635, 639, 640 and 637 flops).
- The review's cases (RF-1 to RF-12) have their tests: three new steps of ``+test=overflow``, 13 hand mutants, all caught (``make mutants-overflow``), and a scan capture of the AND into every flag (``make scan-shift-slice-metal``). The sign-off's bench (15 of 15), coverage (98.03% lines, 98.72% branches) and mutants (28 of 30, 19 of 20) pass on the patched sources.
- The own checks of M8 with TM3 pass. These are four-state reset on RTL, netlist and layout, scan shift through 4 slice and 24 top chains with the flag capture, flat timing (+0.655 ns setup at ss, +0.097 ns hold at ff, both modes, no budget overrun), IR of both levels (13.23 mV, 0.74%) and the level checks.
- Run C3 (``runs/clean_signoff.rst``) is ``make signoff`` of all eight configurations from a fresh clone of commit b80f1d8 and an empty build folder, 5 hours 4 minutes in one invocation. Every figure equals the recorded one, release 1.0's and the spare base's among them. Its exit status is 2 only because of M5's listed flat-timing miss.
- ``signoff run --release`` on C3's databases gave SIGNOFF PASS for the frozen design (29 and 31 checks), the late change (30 and 32) and the spare base (30 and 32). On M8 and TM3 it fails, because release allows no open item.

Open in release 1.2:

- The metal-only slice misses the slew limit at ss on 12 pins of 3 nets (worst 1.148 ns against 1 ns, run M8). Two code registers drive terms 60 to 100 um away, and one drop register drives its AOI in the next group, because the top row of spare groups has no NAND-type spare left near macropixels 1, 3 and 6. This is the third well-founded mapping that misses (M2, M5, M8), so the change is not signed off. The fix is a base-layer change that adds spares along the code registers.
- C3 ran on commit b80f1d8. The release 1.2 mapping was built by ``make slice-metal`` and ``make top-metal`` in the project's checkout and signed off there, not in a clean run of all eight.
- ``make handoff VARIANT=metal`` on M8 and TM3 ran after the release commit. Read back from the views alone, the slice has +0.554 ns setup at ss and the top +0.499 ns. ``signoff run --release`` on M8 gave SIGNOFF FAIL with 29 checks passing, the record check included, and only electrical failing. It was not run on TM3.

Runs M6 and M7 were mappings that were timed but not signed off. The figures above come from runs M8, TM3 and C3, recorded at commits 311da4e and 0ebfa92 and, for C3, run on commit b80f1d8 and recorded at e49ccd0 and 2493c2d. Commit ab9bd77, just after the release, adds the hand-off read-back and the release bar on M8.

Release 1.1.1, commit f398fce
-----------------------------

Release 1.1.1 keeps the spare base of release 1.1 and remaps the metal-only change (run M5). M5 builds each function from any spare type that can make it, chooses the gates on weak existing nets first and places them beside those nets, and keeps each old D path two gates deep. ``make top-metal`` rebuilt the spare top on the way, and its sign-off, run again without ``--record`` as TSP2, gave SIGNOFF PASS with 32 checks, the record check against TSP1 included, and the same setup slack as TSP1 (+0.504 ns). The runs are described in ``runs/metal_change.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - Verdict
     - Main figures
     - Run
   * - ``macropixel_slice_metal``
     - SIGNOFF OPEN. Slack and electrical fail, listed in ``signoff/pending``. 27 checks pass, among them equivalence with the changed RTL's synthesis, LVS, antenna and ``[frozen]`` with ``base_layers``. Recorded.
     - 108 spares used, 260 nets routed again on met1 to met4, 2 spares added as antenna load, setup -0.339 ns at ss on 2 endpoints of macropixel 1, 56 slew pins (worst 1.89 ns) and 1 capacitance pin over at ss, none at tt or ff, hold +0.116 ns
     - M5
   * - ``tdc_readout_metal``
     - SIGNOFF OPEN. Only ``levels`` fails, on the slice's verdict. 30 checks pass, among them ``[frozen]`` with ``base_layers``, netlist, placement and clock tree. Recorded.
     - the spare top with M5's views and GDS, setup +0.500 ns, hold +0.097 ns, static drop 13.06 mV
     - TM2

The own checks of M5 with TM2 (``make own-checks-metal``) pass for four-state reset on RTL, netlist and layout, scan shift through the 4 slice and 24 top chains, the IR sum (0.74%) and the level checks. Flat timing fails on the slice's setup miss (-0.339 ns at ss), with no slice port budget overrun and +0.097 ns hold at ff.

The ``--record`` runs of M5 and TM2 replaced M2's and TM1's rows in ``runs/signoff.csv``, which at commit 43b40ef still holds M2's. ``signoff run --release`` on M5 and TM2 gave SIGNOFF FAIL, because release allows no open item. 28 and 31 checks pass, the record check against their new rows included, and only slack and electrical (slice) and levels (top) fail. ``make handoff VARIANT=spare`` and ``VARIANT=metal`` were run again on the release 1.1.1 databases. Timed from the views alone, the spare slice has +0.553 ns setup at ss and the spare top +0.502 ns, as in release 1.1, and M5's slice -0.339 ns and its top +0.498 ns.

Open in release 1.1.1:

- The metal-only change misses setup and the slew and capacitance limits in the slice (M5: -0.339 ns, 56 slew pins and 1 capacitance pin at ss). It is logically right (equivalence passes) and changes no base layer. What is left is macropixel 1, whose mapper registers and ``a21oi_1`` drop D driver lie 60 to 80 um from every spare group, and the code registers whose NAND terms had to go to the second row of groups. The fix is a base-layer change (a row of groups along the mapper and code registers, or larger old D drivers), which was not made.
- The metal-only change's own flat timing fails on the same setup miss, with no slice port budget overrun. Its other own checks pass.
- M5 and TM2 were built by their targets by hand, not by one ``make signoff`` invocation. M5's change and antenna stages took 38 and 12 minutes at 8 threads, the first beside another run. Run C3 of release 1.2 later rebuilt them from a fresh clone of b80f1d8, which is this release with its run notes, and gave the same figures.

Runs M3 and M4 were mappings that were timed but not signed off. M5 is recorded at commit 4afa323, TM2 at 1d8604a, and TSP2 in the release commit itself. Commit e467722 after it adds the release bar on M5 and TM2, and b80f1d8 the hand-off views on these databases and M5's stage times.

Release 1.1, commit 43b40ef
---------------------------

Release 1.1 adds spare cells to the late change's layout at both levels (the spare base, ``make top-spare``, *Gretna-TDC readout plan*, section "Spare cells") and one metal-only change built from them, which drops the TDC's overflow code 4095 (*Interface specification*, section "Overflow code", ``make top-metal``). The change is reviewed in the design review (OC-1 to OC-10) and carried as patches in ``eco/overflow``. The runs were made in run C2 and by hand after it (``runs/spare_base.rst``, ``runs/metal_change.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - Verdict
     - Main figures
     - Run
   * - ``macropixel_slice_spare``
     - SIGNOFF PASS, 29 checks, recorded
     - 400 spares and 40 ties in 20 groups, farthest register 92.3 um, utilization 66.88% (E6 65.53%), setup +0.553 ns, hold +0.116 ns
     - SP1
   * - ``tdc_readout_spare``
     - SIGNOFF PASS, 31 checks, recorded
     - 384 spares and 96 ties in 96 groups, farthest register 98.8 um, 5 antenna diodes, setup +0.504 ns, hold +0.097 ns, static drop 13.04 mV
     - TSP1
   * - ``macropixel_slice_metal``
     - SIGNOFF OPEN. Slack and electrical fail, listed. 28 checks pass, the record check included.
     - 64 spares, 226 nets, setup -1.223 ns at ss, 186 slew pins (worst 2.50 ns) and 14 capacitance pins over
     - M2
   * - ``tdc_readout_metal``
     - SIGNOFF OPEN. Only ``levels`` fails. 31 checks pass, the record check included.
     - the spare top with M2's views and GDS
     - TM1

Closed in release 1.1:

- The spare base is signed off at both levels (SP1, TSP1). Its own checks pass: scan shift through 4 slice and 24 top chains with the 40 and 208 idle spare flops left out, four-state reset, flat timing (+0.656 ns setup at ss and +0.097 ns hold at ff, no budget overrun), IR of both levels (0.73%) and the level checks.
- The overflow bench (``+test=overflow``) passes 15 of 15 items with 98.01% of lines and 98.72% of branches covered, and 28 of 30 and 19 of 20 mutants caught (run F1). CI runs it.
- ``signoff run --release`` passed on six configurations: the frozen design, the late change and the spare base, the spare base's with the record check compared (30 and 32 checks). On the metal-only change it fails, because release allows no open item.
- ``make handoff VARIANT=spare`` and ``VARIANT=metal`` wrote the hand-off views of both. Timed from the views alone, the spare slice has +0.553 ns setup at ss, the spare top +0.502 ns and M2's slice -1.223 ns.

Open in release 1.1:

- The metal-only change misses setup and the slew and capacitance limits in the slice (M2: -1.223 ns, 186 slew and 14 capacitance pins at ss). It is logically right (equivalence passes) and changes no base layer. Most of its gates came from the second and third rows of spare groups, a median 133 um and at most 379 um from the drop register, and the old drive-1 D drivers and the code registers drive those wires. The fix is a base-layer change, which was not made.
- The metal-only change's own flat timing fails on the same setup miss (-1.223 ns at ss), with no slice port budget overrun. Its other own checks pass.
- The spare and metal runs were not made by one ``make signoff`` invocation. C2 ran the extended ``make signoff`` from an empty build folder through the slice branch, and the rest was run by the same targets by hand. The new configurations needed ``--record`` on their first run, and four faults found on the way were fixed first (``runs/clean_signoff.rst``). From C2's stage times a clean ``make signoff`` of all eight configurations takes about six hours, with the late change's slice chain (3 h 17 min after the frozen slice), the spare slice (22 min) and the metal-only slice (about 65 min for M2) on the critical path.
- The mutant draw with seed 14 left a survivor in the late change's timer reset value that is not observable at the ports. This is reasoned, not proved (``runs/mutants.rst``).

The runs of this release are C2, F1 (with the mutant draws F2 to F5), SP1, TSP1, M1, M2 and TM1, recorded at commits 647fafd, e9866b0 and 5e3609b. ``.ci/run`` passed from a fresh checkout of commit d35a247 with an empty build folder and an empty HOME in 5 minutes 10 seconds, at its default 6 threads for the function checks and 8 for the flow. With the metal-only change's bench added, it passed from a fresh clone of commit d7aa79a with an empty HOME in 9 minutes 17 seconds at 3 and 4 threads beside an 8-thread build. From a fresh clone of commit 43b40ef, with an empty HOME and an idle machine, it passed in 6 minutes 6 seconds at its default threads (recorded at commit 9eb52b2).

Release 1.0, commit 321a435
---------------------------

Release 1.0 signs off the frozen design and the late change (neighbour hold-off). ``make signoff`` from a clean checkout of commit 321a435 (run C1, ``runs/clean_signoff.rst``) gave SIGNOFF PASS for all four configurations: ``macropixel_slice`` (29 checks passed) and ``tdc_readout`` (31) for the frozen design, and ``macropixel_slice_eco`` (30) and ``tdc_readout_eco`` (32) for the late change. The lock and record checks passed on each, and the project's own checks passed for both variants. ``signoff run --record`` on C1's databases left the recorded figures unchanged, and ``signoff run --release`` gave SIGNOFF PASS on each configuration. The open-item list (``signoff/pending``) was empty at that commit.

Every figure in the table below was measured by C1 at commit 321a435. The run named beside a figure is the recorded run that first gave it. C1's final DEF files and netlists are byte-equal to those of runs S8 (the rebuild of S7), T22, E6 and TE3.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Target
     - Limit
     - Frozen design: SIGNOFF PASS (C1, 321a435)
     - Late change (ECO): SIGNOFF PASS (C1, 321a435)
   * - Laser period at full load
     - 48 cycles or less
     - 48 (bench ``test=workload``)
     - 48 with the hold-off count at 31 (bench ``test=workload +neighbour=31``, E6)
   * - Updates per laser period
     - 32 or more
     - 32 (bench ``test=workload``)
     - 32 (same run, E6)
   * - Lost updates
     - 0
     - 0 (bench ``test=workload``)
     - 0 (same run, E6)
   * - Winner word to enable, and to a neighbour's enable
     - 4 cycles or less
     - 2 (assertion in every run)
     - 2, neighbours included (assertion ``neighbour_to_enable`` in every run)
   * - Slice setup slack, func, ss 100C 1.60 V
     - 0 or more
     - +0.257 ns against budgets from the routed top (S7, recorded)
     - +0.557 ns against its own budgets (E6, recorded)
   * - Slice hold slack, ff
     - 0 or more
     - +0.056 ns (S7, recorded)
     - +0.116 ns (E6, recorded)
   * - Slice electrical checks (slew 1 ns at ss)
     - clean
     - clean (S7)
     - clean (E6)
   * - Slice static IR drop
     - 0.75%
     - 0.0067% (S7, fed at its own pins)
     - 0.0074% (E6)
   * - Slice DRC, LVS, antennas
     - clean
     - clean (S7)
     - clean (E6)
   * - Slice utilization
     - 50% at the floorplan, after the scan-flop swap
     - 50% at the floorplan, 57.0% after routing (S5, S7)
     - 65.5% after routing (E6)
   * - Slice pins, pin order and outline
     - as frozen
     - ``-``
     - 0 changes to ports, pins, pin order and outline (E6, ``[frozen]``)
   * - Top setup slack, func, ss 100C 1.60 V
     - 0 or more
     - +1.109 ns (T22, recorded)
     - +0.510 ns, on the changed slice's ``scan_out[0]`` (TE3, recorded)
   * - Top hold slack, ff
     - 0 or more
     - +0.096 ns (T22, recorded)
     - +0.096 ns (TE3, recorded)
   * - Top static IR drop
     - 1.75%
     - 0.71% (12.9 mV, T22)
     - 0.72% (13.0 mV, TE3)
   * - IR drop of both levels added
     - 2.5%
     - 0.72% (VGND 12.90 + 0.12 mV, ``make ir-sum`` on T22 and S8)
     - 0.73% (VGND 13.00 + 0.13 mV, ``make ir-sum-eco`` on TE3 and E6)
   * - Top DRC and LVS, whole macro
     - clean
     - clean (T22)
     - clean, with the changed slice's GDS merged in (TE3)
   * - Flat setup and hold across both levels
     - 0 or more
     - +1.165 ns setup at ss, +0.096 ns hold at ff, no slice budget overrun (``make flat-timing`` on T22 and S8)
     - +0.657 ns setup at ss, +0.096 ns hold at ff, no slice budget overrun (``make flat-timing-eco`` on TE3 and E6)
   * - Top port skew and clock slew
     - 0.5 ns, 150 ps at tt
     - 0.366 ns, 122.2 ps (T22)
     - 0.366 ns, 122.2 ps (TE3)
   * - Top electrical and antenna checks
     - clean
     - clean (T22, where T18 had 34 slew pins, worst 0.642 ns)
     - clean (TE3)
   * - Scan shift through every chain
     - every chain
     - 24 top chains and 4 slice chains, 891 shift cycles (``make scan-shift-top``, ``scan-shift-slice`` on T22 and S8)
     - 24 top chains and 4 slice chains, 894 shift cycles (``make scan-shift-top-eco``, ``scan-shift-slice-eco``)
   * - RTL lines and branches covered
     - 90%
     - 97.9% and 98.7% in the slice (S7), 99.45% and 96.98% in the whole design (T22)
     - 98.01% and 98.72% in the slice (E6), 99.45% and 97.0% in the whole design (TE3)
   * - Mutants caught (all, control)
     - 85%, 70%
     - 93%, 95% in the slice (S7), 93%, 100% in the whole design (T22)
     - 93%, 95% in the slice (E6), 93%, 100% in the whole design (TE3)
   * - Cells, slice and top logic
     - about 15,000 and 12,000 (estimates)
     - 20,851 and 13,111 (synthesis, S4 and T6)
     - 23,473 in the slice (synthesis of the changed RTL), and the patch adds 4,684 cells to the routed slice and sweeps 125

What the release holds:

- The frozen slice gives SIGNOFF PASS (run S7, recorded, rebuilt as S8 with every figure equal), timed against port budgets derived by ``make budgets`` from the routed top's boundary with a margin of 0.10 ns on setup and 0.05 ns on hold. Its layout is that of S5.
- The frozen top gives SIGNOFF PASS (run T22, recorded) with 30 checks passing. Its bank clock-gate drivers and upper-band feeds are put in before the tree, so that the whole global route places them on the clock layers, and its route stage repairs at a 20% margin (``runs/top_clock_feeds.rst``). T18 and its rebuild T20 had 34 slew pins at ss after three attempts.
- The project's own checks on T22 with S8 pass: scan shift through all 28 chains, four-state reset on RTL, netlist and layout, flat timing with no budget overrun, IR of both levels added, and the level checks (the slices' registers 0.04 to 0.05 ns after the top's mean).
- The late change is specified, reviewed (LC-1 to LC-7 in the design review) and carried as patches in ``eco/``. The changed slice (run E6, ``make slice-eco`` on the frozen slice's routed database, recorded) gives SIGNOFF PASS with 29 checks passing, among them frozen (0 changes to ports, pins, pin order and outline), equivalence with the synthesis of the changed RTL, DRC, LVS, antennas and electrical (``runs/slice_eco.rst``). It is timed against its own port budgets (``make budgets-eco``, *Slice budgets and outline*).
- The top's ECO (run TE3, ``make top-eco`` on T22 and E6, recorded) keeps T22's netlist, placement, clock tree, wiring and pins, as its ``[frozen]`` table proves. It gives SIGNOFF PASS with 31 checks passing, among them DRC and LVS of the whole macro and the levels check on the changed slice's verdict (``runs/top_eco.rst``).
- The project's own checks on TE3 with E6 pass: four-state reset, scan shift through all 28 chains, flat timing with no budget overrun, IR of both levels added, and the level checks.
- The hand-off views of both designs are built by ``make handoff`` (frozen) and ``make handoff VARIANT=eco`` (``doc/integration.rst``).

Known weaknesses, none of which fails a limit. They were listed with C1's record and still stand:

- The top's port skew, 0.366 ns at ss, misses the plan's clock aim of 0.35 ns by 0.016 ns (limit 0.5 ns), and its insertion delay, 5.20 ns, is 0.16 ns above that of T13 (``runs/top_clock_feeds.rst``).
- The route stage's own gate-driver and fork code stays as a fallback behind the drivers that are now put in before the tree. In T22 and C1 it forked ``clock_bank4_drive`` once.
- The slice's Liberty views that the top is built with are extracted with no cut resistance. Flat timing on the sign-off's parasitics of both levels (``make flat-timing``, ``flat-timing-eco``) stands in for it and finds no budget overrun.
- The slice ECO keeps ports, pins, pin order, outline, grid and taps, which its ``[frozen]`` table proves. Placement is not held exactly, because the antenna repair moved 457 unchanged cells and the repair rounds move the cells that they resize. Repair rounds 1 to 3 work against the frozen slice's port budgets and round 4 against a kept copy of the first ECO derivation, while sign-off uses the second (``doc/budgets.rst``).
- The mutant checks pass their bars with survivors left (``runs/mutants.rst``). Under the array's rule of one word per macropixel in 4 cycles, ``make prove-queue`` proves that no slice queue buffer takes a second entry, which makes three buffer survivors equivalent and shows that the round-robin pointer survivor (``make prove-queue-pointer``) changes only the order of service. The bank survivor on the older history entry's valid bit is reasoned to be equivalent, not proved.

Not checked in C1:

- C1 ran in a worktree with its build folder outside the checkout and the lock folder linked beside it by hand.
- C1 was stopped once by the end of a working session and continued by the same command in the same checkout, so it is not one uninterrupted invocation (see its record).

C1 is recorded at commits 5832c26, 63c9b81 and 24b245c. The commits after 321a435 add run records and notes, and one Makefile line that declares ``budgets-eco`` phony. From commit 321a435, ``.ci/run`` passed in 4 minutes 58 seconds at 2 and 3 threads beside a 15-thread build (``CI_FUNCTION_CORES=2 CI_FLOW_CORES=3``).
