Sign-off from a clean checkout, run C1
======================================

C1 is ``make signoff NUM_CORES=7 ECO_CORES=8`` in a fresh worktree of commit 321a435, with an empty build folder
and the lock beside the checkout. ``make signoff`` first routes the frozen slice, then builds the
slice ECO in the background while it signs off the frozen slice, builds and signs off the frozen top and runs the
project's own checks, and signs off the late change once both halves are done.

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

The slice ECO was still running when these results were committed, so C1 has not signed off the late change. Its
routing stage and its first three repair rounds had finished, 2 hours 40 minutes after the frozen slice was routed,
and each printed the same record as E5's (routing: 28,649 nets, 6,743 changed, 0 left open; round 1: 41 cells
added and 405 resized; round 3: 14 added and 406 resized, 1,232 nets routed again). The edge stage, the fourth
round, the finishing and the late change's sign-off and checks were still to come.

Release bars
------------

``signoff run --release`` (each in a folder of its own, not recorded) on the recorded databases of all four
configurations gave::

    SIGNOFF PASS macropixel_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS macropixel_slice_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_eco: 32 passed; not applicable: rebuilt, faults

Release 1.0 is not made yet. It waits for the late change's half of a clean ``make signoff``.
