Sign-off from a clean checkout, run C1
======================================

C1 is ``make signoff NUM_CORES=7 ECO_CORES=8`` in a fresh worktree of commit 321a435, with an empty build folder
and the lock beside the checkout. ``make signoff`` first routes the frozen slice, then builds the
slice ECO in the background while it signs off the frozen slice, builds and signs off the frozen top and runs the
project's own checks, and signs off the late change once both halves are done.

The first invocation started at 21:08 on 2026-12-21 and was stopped by the end of the working session at about
00:17, in the late change's edge stage, after the frozen half had passed (below). Nothing in the worktree was
edited. The same command was then run again in the same worktree at 00:25 and ended at 01:45 with exit status 0:
every stage of the frozen slice and top printed ``inputs unchanged``, so neither level was rebuilt; the frozen
slice's views were written again and the top's stamps found them byte-equal; the frozen sign-off and the own
checks ran again and passed again with the same figures; and the late change's chain went on from its edge stage,
whose output file had not been written. The whole chain thus ran once, each stage to completion, from an empty
folder.

Frozen design
-------------

The frozen half ended after 1 hour 27 minutes. Both levels gave SIGNOFF PASS, with the lock check and the record
check passing against ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS macropixel_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdc_readout: 31 passed; not applicable: frozen, rebuilt, faults

Every figure equals the recorded runs S7 (slice) and T22 (top). The top's clock tree stage and global route printed
the same lines as T21's (group means, 40 delay cells, 20.55% routing usage, 1,739,331 um of wire), and the route
stage again ended after one round with no miss left.

=================================  ==============  ==============
Figure                             C1              Recorded
=================================  ==============  ==============
Slice setup, ss                    +0.257 ns       +0.257 ns (S7)
Slice hold, ff                     +0.056 ns       +0.056 ns (S7)
Top setup, ss                      +1.109 ns       +1.109 ns (T22)
Top hold, ff                       +0.096 ns       +0.096 ns (T22)
Top wire length                    1,453,800 um    1,453,800 um (T22)
Top power                          125.2 mW        125.2 mW (T22)
=================================  ==============  ==============

The project's own checks in the same run all passed: four-state reset on RTL, netlist and layout, scan shift
through 4 slice and 24 top chains (891 cycles at 40 ns), flat timing (+1.165 ns setup at ss, +0.096 ns hold at
ff, in both modes, no budget overrun), IR of both levels added (VGND 12.90 + 0.12 mV = 13.02 mV, 0.72%) and the
level checks (top insertion 5.198 to 5.620 ns at ss, the slices' registers +0.043 to +0.053 ns from its mean).

Late change
-----------

The slice ECO's stages took, at 8 threads: patch and placement 2 minutes, routing 55 minutes, repair rounds 1 to 3
31, 27 and 45 minutes, the edge stage 21 minutes (after the restart), the fourth round 31 minutes, the edge check
1 minute, finishing 4 minutes and the three views 1 minute. Each stage printed the same record as the recorded run
E6 (and E5 before the edge stage): routing 28,649 nets, 6,743 changed, 0 left open; round 1 added 41 cells and
resized 405; round 3 added 14 and resized 406 and routed 1,232 nets again; round 4 added 45 cells (5 buffers and
40 hold buffers) and resized 74, and routed 344 nets again; the edge check found 0 nets in the margins. The
capture-to-timer slack (``make slice-eco-paths``) was +5.610 ns at ss and +0.192 ns at ff, against +8.402 ns and
+0.212 ns in the frozen slice. The ``whole slice`` line of that report reads the frozen slice's port budgets
(-0.035 ns at ss); the changed slice is signed off against its own.

Both late-change levels gave SIGNOFF PASS, with the lock, frozen and record checks passing::

    PASS  frozen       4 of 4 items passed, 90 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS macropixel_slice_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 112 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdc_readout_eco: 32 passed; not applicable: rebuilt, faults

=================================  ==============  ==============
Figure                             C1              Recorded
=================================  ==============  ==============
ECO slice setup, ss (own budgets)  +0.557 ns       +0.557 ns (E6)
ECO slice hold, ff                 +0.116 ns       +0.116 ns (E6)
ECO slice wire length              1,048,619 um    1,048,620 um (E6)
ECO slice power                    7.13 mW         7.13 mW (E6)
ECO top setup, ss                  +0.510 ns       +0.510 ns (TE3)
ECO top hold, ff                   +0.096 ns       +0.096 ns (TE3)
ECO top power                      126.1 mW        126.1 mW (TE3)
=================================  ==============  ==============

The final DEF of each of the four databases and the final netlists of the changed slice and the top are
byte-equal to those of the recorded runs (S8, T22, E6, TE3), compared by SHA-256.

The own checks of the late change in the same run all passed: four-state reset on RTL, netlist and layout, scan
shift through 4 slice and 24 top chains (894 cycles at 40 ns), flat timing (+0.657 ns setup at ss, +0.096 ns hold
at ff, in both modes, no budget overrun), IR of both levels added (VGND 13.00 + 0.13 mV = 13.13 mV, 0.73%) and the
level checks (top insertion 5.198 to 5.620 ns at ss, the changed slices' registers +0.070 to +0.080 ns from its
mean).

Record and release bars
-----------------------

On C1's databases, in the same worktree and each in a folder of its own, ``signoff run --record`` was run on each
of the four configurations, and then ``signoff run --release`` (the sign-off command refuses both in one run).
Each recording run left ``runs/signoff.csv`` unchanged, since every figure equals the one recorded. The recording
runs gave::

    SIGNOFF PASS macropixel_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tdc_readout: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS macropixel_slice_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS tdc_readout_eco: 31 passed; not applicable: rebuilt, faults, record

and the release runs::

    SIGNOFF PASS macropixel_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS macropixel_slice_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_eco: 32 passed; not applicable: rebuilt, faults

Hand-off
--------

``make handoff`` and ``make handoff VARIANT=eco`` (3 threads each) then ran in the same worktree and wrote every
view of both variants. Read back from the view folders alone (``make handoff-timing``), frozen::

    view_timing: macropixel_slice ff_n40C_1v95 setup 1.861 ns hold 0.056 ns
    view_timing: macropixel_slice ss_100C_1v60 setup 0.257 ns hold 0.523 ns
    view_timing: tdc_readout ff_n40C_1v95 setup 4.130 ns hold 0.096 ns
    view_timing: tdc_readout ss_100C_1v60 setup 1.111 ns hold 0.425 ns

and ECO::

    view_timing: macropixel_slice ff_n40C_1v95 setup 2.686 ns hold 0.116 ns
    view_timing: macropixel_slice ss_100C_1v60 setup 0.557 ns hold 0.495 ns
    view_timing: tdc_readout ff_n40C_1v95 setup 4.130 ns hold 0.096 ns
    view_timing: tdc_readout ss_100C_1v60 setup 0.507 ns hold 0.425 ns

The frozen pin timing report is byte-equal to the one built earlier from T22, whose figures the integration notes
give. Compared file by file with the views built earlier from the recorded databases, the Liberty views, LEF
abstracts and netlists are byte-equal; each SPEF file differs only in its date line; the GDS files differ and were not compared shape by shape (the sign-off's
DRC and LVS passed on C1's). The frozen variant's constraint copies and ``budgets.rst`` differ because the earlier
frozen views predate the second ECO budget derivation.

Release 1.0
-----------

Release 1.0 is commit 321a435, the commit that C1 checked out. The commits after it add run records and notes, and one Makefile line that declares ``budgets-eco`` phony.

Not checked
-----------

- C1 ran in a worktree with its build folder outside the checkout, with the lock folder linked beside it by hand so that the lock check
  could compare.
- The run was stopped once, by the end of a working session, and continued by the same command (see above); it
  is not one uninterrupted invocation.

Run C2, release 1.1
===================

C2 is ``make signoff NUM_CORES=7 ECO_CORES=8`` in the project's own checkout with an empty build folder, started at 19:33 on 2026-12-22, with the recipe that covers all eight configurations. The first invocation still had the release 1.0 recipe; it was stopped during the frozen slice's detailed routing, and the new one continued from the slice's stages, each of which printed ``inputs unchanged`` up to that point. The new one was in turn stopped once its slice branch and frozen half were running, because the release 1.1 configurations had no rows in ``runs/signoff.csv`` yet, so their first sign-off had to be made with ``--record``. Its line for the slice branch and the frozen half ran to the end; the rest was run by the recipe's own targets by hand.

=====================================  ======  ===========================================================
Step                                   Ended   Result
=====================================  ======  ===========================================================
Frozen slice routed and finished       19:50   17 minutes
Frozen sign-offs and own checks        21:18   SIGNOFF PASS ``macropixel_slice`` (29), ``tdc_readout`` (31), record check passing
Late change's slice routed (E6)        23:07   eco_route 58 min, repair rounds 27, 24, 41 and 21 min
Late change's views                    23:10
Spare slice routed                     23:30
Metal-only slice routed                00:20   the antenna stage came after, by hand (00:37)
Late change's sign-offs (by hand)      23:34   SIGNOFF PASS ``macropixel_slice_eco`` (30), ``tdc_readout_eco`` (32), record check passing; own checks pass
=====================================  ======  ===========================================================

Four faults were found on the way and fixed before the release 1.1 runs that the README quotes: ``top_eco.tcl`` took the wrong library on the late change's top (it swapped no slice), the spare stage left two antenna violations at the top, the slice's ``[frozen]`` exception named fill cells that the comparison leaves out, and the metal-only slice broke the antenna rule on 4 nets (``spare_base.rst``, ``metal_change.rst``). ``signoff run --release`` then passed on the frozen design, the late change and the spare base.

A clean ``make signoff`` of the final recipe was not run. From C2's times its critical path is the frozen slice (17 min), the late change's slice chain (3 h 17 min), the spare slice (22 min), the metal-only change and its antenna stage (about 65 min), the slices' sign-offs (about 25 min), the tops' sign-offs (about 12 min) and their own checks (about 10 min), about six hours in all, at the limit of a working session.

Run C3, all eight configurations
================================

C3 is ``make signoff NUM_CORES=7 ECO_CORES=8`` in a fresh clone of commit b80f1d8 (release 1.1.1 and its run notes), with an empty build folder outside the checkout and the lock folder linked beside the clone. It started at 06:50 and ended at 11:55 on 2026-12-23, 5 hours 4 minutes in one invocation, with no stop and no edit in the clone. It built and signed off all eight configurations. Its exit status was 2, because the metal-only change's own flat timing fails on M5's setup miss, which is listed:

::

    flat_timing: func  ss_100C_1v60 setup all              -0.339 ns VIOLATED
    make[4]: *** [Makefile:870: flat-timing-metal] Error 1

==========================  ============================  ====================  ========
Configuration               Verdict in C3                 Setup, hold           Recorded
==========================  ============================  ====================  ========
``macropixel_slice``        PASS, 29 checks               +0.257 ns, +0.056 ns  S7
``tdc_readout``             PASS, 31 checks               +1.109 ns, +0.096 ns  T22
``macropixel_slice_eco``    PASS, 30 checks               +0.557 ns, +0.116 ns  E6
``tdc_readout_eco``         PASS, 32 checks               +0.510 ns, +0.096 ns  TE3
``macropixel_slice_spare``  PASS, 30 checks               +0.553 ns, +0.116 ns  SP1
``tdc_readout_spare``       PASS, 32 checks               +0.504 ns, +0.097 ns  TSP1
``macropixel_slice_metal``  OPEN (slack, electrical), 28  -0.339 ns, +0.116 ns  M5
``tdc_readout_metal``       OPEN (levels), 31             +0.500 ns, +0.097 ns  TM2
==========================  ============================  ====================  ========

Every configuration's record check passed against ``runs/signoff.csv`` at that commit, and every setup, hold, wire length and power figure equals the one in the README and the recorded run: release 1.0's (S7, T22, E6, TE3) and the spare base's (SP1, TSP1) came out unchanged, and so did release 1.1.1's M5 and TM2. The own checks passed for the frozen design, the late change and the spare base (four-state reset on RTL, netlist and layout, scan shift through 4 slice and 24 top chains, flat timing, IR sum and level checks), and for the metal-only change all but flat timing.

The critical path was the late change's slice chain (routing and four repair rounds), which ran beside the frozen half, then the spare slice and the metal-only slice, and the release 1.1 sign-offs and own checks. The end times below are those of each stage's last output file in the build folder:

=======================================================  =====
Stage                                                    Ended
=======================================================  =====
Frozen slice routed to GDS                               07:07
Frozen slice signed off                                  07:12
Frozen top to GDS, signed off                            07:58, 08:09
Late change's slice routed (before its repair rounds)    08:09
Late change's slice to GDS                               10:22
Spare slice to GDS                                       10:44
Metal-only slice (M5) to GDS                             11:24
Late change's top, metal-only top to GDS                 11:26, 11:32
Slice sign-offs of the late change and release 1.1       11:31 to 11:37
Top sign-offs of the late change and release 1.1         11:40 to 11:48
Own checks, end of run                                   11:55
=======================================================  =====

Not checked
-----------

- C3 ran on commit b80f1d8, before release 1.2's mapping. The release 1.2 metal-only configurations (M8 and TM3) were built by ``make slice-metal`` and ``make top-metal`` in the project's own checkout and signed off there, not in C3.
- The lock folder was linked beside the clone by hand, so that the lock check could compare.

Run C4, all ten configurations
==============================

C4 is ``make signoff NUM_CORES=7 ECO_CORES=8`` in a fresh clone of commit f18ca28 (release 1.3), with an empty build folder outside the checkout, an empty HOME and the lock folder linked beside the clone. It built and signed off all ten configurations and ran the project's own checks on the five variants. Nothing in the clone was edited.

The first invocation started at 13:48 on 2026-12-23 and was stopped by the end of a working session at about 18:37, in the metal-only slice's antenna stage, whose output had not been written. The same command was run again in the same clone at 18:44 and ended at 20:15 with exit status 0. In the second invocation every stage of the frozen slice and top printed ``inputs unchanged``, the late change's and the spare slice's chains found their outputs made, and the metal-only slice went on from its antenna stage, which ran again from its start. The frozen slice's views were written again, and the frozen sign-offs and own checks ran again and passed with the same figures. So each stage ran to completion once from an empty folder, but C4 is not one uninterrupted invocation.

For C4's first hour two ``signoff run --release`` runs of R1 and TR1 ran beside it at 2 threads each, and from 18:50 the ``--release`` runs below ran beside the second invocation at 3 or 4 threads, so its stage times are not those of an idle machine. The end times below are those of each stage's last output file in the build folder:

=======================================================  ============
Stage                                                    Ended
=======================================================  ============
Frozen slice routed to GDS                               14:02
Frozen slice signed off                                  14:06
Frozen top to GDS, signed off                            14:48, 14:57
Late change's slice routed (before its repair rounds)    14:56
Frozen design's own checks                               15:00
Late change's slice to GDS, views                        17:22, 17:23
Spare slice to GDS                                       17:47
Metal-only slice's change and slew stages                18:23, 18:28
(stop at about 18:37; same command again at 18:44)
Frozen sign-offs and own checks, again                   18:48 to 19:03
Metal-only slice's antenna stage, GDS (M8)               18:53, 18:54
Base-layer change's slice to GDS (R1)                    19:02
Late change's top to GDS                                 19:05
Spare, metal-only and base-layer tops to GDS             19:13
Slice sign-offs of the late change and releases 1.1-1.3  19:12 to 19:28
Top sign-offs of the late change and releases 1.1-1.3    19:23 to 19:58
Own checks of the four later variants, end of run        20:15
=======================================================  ============

The two invocations took 4 hours 49 minutes and 1 hour 31 minutes. The critical path was again the late change's slice chain (routing and four repair rounds, 14:02 to 17:22), then the spare, metal-only and base-layer slices one after the other, and the sign-offs and own checks. The base-layer stage itself (finding the nets, placing the three buffers and routing the changed nets, from M8's routed database to R1's GDS) took about 8 minutes.

Verdicts and figures
--------------------

Each sign-off ran with the lock and record checks. The verdict lines::

    SIGNOFF PASS macropixel_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS macropixel_slice_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS macropixel_slice_spare: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_spare: 32 passed; not applicable: rebuilt, faults
    SIGNOFF OPEN macropixel_slice_metal (not signed off): 29 passed; open: electrical; not applicable: macros, rebuilt, levels, faults
    SIGNOFF OPEN tdc_readout_metal (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults
    SIGNOFF PASS macropixel_slice_respin: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_respin: 32 passed; not applicable: rebuilt, faults

The two OPEN verdicts are the two rows of ``signoff/pending`` (M8's slew miss, and the metal-only top's level check on it); the sign-off command returns 0 for an OPEN verdict, so the run's exit status was 0. The record check passed on all ten. The ``[frozen]`` check passed on the eight configurations that have a table, and ``levels`` passed on the four tops other than the metal-only one.

Every figure of every configuration in ``report.json`` (15 each: bench, cell count, areas, wire length, power, period, setup, hold and endpoint counts) was read and compared with its row in ``runs/signoff.csv`` at the file's six significant digits: all 150 are equal. The README's figures are the same recorded ones. The figures as C4 gave them:

===========================  =====================  ===================  ============  =========  ====
Configuration                Verdict in C4          Setup ss, hold ff    Wire (um)     Power      Run
===========================  =====================  ===================  ============  =========  ====
``macropixel_slice``         PASS, 29 checks        +0.257, +0.056 ns    610,763       6.91 mW    S7
``tdc_readout``              PASS, 31               +1.109, +0.096 ns    1,453,818     125.22 mW  T22
``macropixel_slice_eco``     PASS, 30               +0.557, +0.116 ns    1,048,619     7.13 mW    E6
``tdc_readout_eco``          PASS, 32               +0.510, +0.096 ns    1,453,818     126.11 mW  TE3
``macropixel_slice_spare``   PASS, 30               +0.553, +0.116 ns    1,057,662     7.13 mW    SP1
``tdc_readout_spare``        PASS, 32               +0.504, +0.097 ns    1,457,346     126.13 mW  TSP1
``macropixel_slice_metal``   OPEN (electrical), 29  +0.554, +0.116 ns    1,078,437     7.19 mW    M8
``tdc_readout_metal``        OPEN (levels), 31      +0.501, +0.097 ns    1,457,346     126.36 mW  TM3
``macropixel_slice_respin``  PASS, 30               +0.552, +0.116 ns    1,078,075     7.19 mW    R1
``tdc_readout_respin``       PASS, 32               +0.501, +0.097 ns    1,457,346     126.36 mW  TR1
===========================  =====================  ===================  ============  =========  ====

The final DEF and netlist of each of the ten databases are byte-equal (SHA-256) to those of the recorded runs in the project's checkout. The four later tops share one DEF and netlist of their own, since only the slice's views and GDS differ between them, and the late change's top shares the frozen top's.

Own checks
----------

All passed on all five variants, at the figures of the recorded runs:

==============  ==============  ===================  ===========================  =================
Variant         Scan shift      Flat setup, hold     IR of both levels (VGND)     Slices from mean
==============  ==============  ===================  ===========================  =================
frozen          891 cycles      +1.165, +0.096 ns    12.90 + 0.12 = 13.02 mV      +0.043 to +0.053
eco             894 cycles      +0.657, +0.096 ns    13.00 + 0.13 = 13.13 mV      +0.070 to +0.080
spare           894 cycles      +0.656, +0.097 ns    13.00 + 0.13 = 13.13 mV      +0.070 to +0.081
metal           896 cycles      +0.655, +0.097 ns    13.10 + 0.13 = 13.23 mV      +0.070 to +0.081
respin          896 cycles      +0.655, +0.097 ns    13.10 + 0.13 = 13.23 mV      +0.070 to +0.081
==============  ==============  ===================  ===========================  =================

Scan shift runs through 4 slice and 24 top chains at 40 ns; on the metal-only and base-layer variants the capture into all 8 overflow flags passed too (13 captures, 8,973 cycles). Four-state reset passed on RTL, netlist and layout for each. Flat timing found no slice port budget overrun in either mode. The drop limit is 45 mV (2.5%). The metal-only variant's own checks all pass: its miss is the slew limit, which only the sign-off's electrical check judges.

Release bar
-----------

On C4's databases, in the same clone and each in a folder of its own, ``signoff run --release`` was run on the eight configurations without an open item, at 3 or 4 threads, from 18:50 to 20:22, each as soon as its database was final, so mostly beside the second invocation:

::

    SIGNOFF PASS macropixel_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS macropixel_slice_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS macropixel_slice_spare: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_spare: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS macropixel_slice_respin: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_respin: 32 passed; not applicable: rebuilt, faults

It was not run on the metal-only pair, whose items are open.

Hand-off
--------

``make handoff VARIANT=respin`` then ran in the same clone at 8 threads (2 minutes) and wrote every view of the base-layer change. Read back from the view folder alone (``make handoff-timing``)::

    view_timing: macropixel_slice ff_n40C_1v95 setup 2.686 ns hold 0.116 ns
    view_timing: macropixel_slice ss_100C_1v60 setup 0.552 ns hold 0.495 ns
    view_timing: tdc_readout ff_n40C_1v95 setup 4.130 ns hold 0.097 ns
    view_timing: tdc_readout ss_100C_1v60 setup 0.499 ns hold 0.428 ns

These equal the read-back of R1 and TR1's views in ``runs/respin.rst``. Compared file by file with the views written there, the Liberty views, LEF abstracts, netlists, budgets and pin order are byte-equal, and each SPEF file differs only in its date line. The GDS files, and the manifests that hash them, differ and were not compared shape by shape (the sign-off's DRC and LVS passed on C4's).

Release 1.3
-----------

Release 1.3 is commit f18ca28, the commit that C4 checked out. The commits after it, up to this record, add a layout picture target (``make respin-picture``) and its picture, the ``--release`` record of R1 and TR1, the help text, run notes and this record; none changes a target that ``make signoff`` runs.

Not checked
-----------

- C4 was stopped once by the end of a working session and continued by the same command; it is not one uninterrupted invocation, and its stage times are not those of an idle machine (see above).
- The lock folder was linked beside the clone by hand, so that the lock check could compare.
- The hand-off views of the other four variants were not written from C4's databases.
