Top ECO, runs TE1 to TE3
========================

The top's ECO (``make top-eco``, ``flow/eco/top_eco.tcl``) keeps the frozen top's routed database (T18, rebuilt as
T20): its netlist, placement, clock tree, wiring and pins. It reads the changed slice's abstract under a name of its
own, moves the four slice instances onto it with ``swapMaster``, removes the frozen slice's library from the
database, and writes ``6_final.odb``; ORFS then writes the GDS with the changed slice's GDS merged in.

Run TE1: trial on E3's slice
----------------------------

A trial on the slice of E3 (its own build folder and a copy of the configuration pointed at it, not recorded) gave
SIGNOFF FAIL with 27 checks passed. Besides the electrical row that the top carries from T18, and the levels and
record checks that a copied configuration cannot pass, it failed routing and LVS of the whole macro::

    routing  rules/Short/met2: 13 violations: frame_half and inst:u_slice3 at 3059.690 1019.660 um, ...
    routing  rules/Metal_Spacing/met1 to met4: 22 violations between inst:u_slice3 and u_control_registers nets

51 violations in all, at slice 3's east edge. The changed slice's abstract covered 0.065 to 739.615 um, where the
frozen one covers 0.99 to 738.69 um, because the slice ECO's routing had put wires of 11 nets into the margin that
the frozen slice keeps clear, and the top routes beside the slice on that clearance. The slice ECO gained its edge
stage for this (``slice_eco.rst``, "Edge clearance").

Run TE2
-------

TE2 is ``make top-eco`` on E5, whose slice keeps the clearance. Its whole sign-off run
(``signoff run signoff/tdc_readout_eco.toml -j 8 --record``, 16 minutes; excerpt in ``tdc_readout_eco_signoff.txt``,
figures in ``signoff.csv``) gave SIGNOFF OPEN with 29 checks passed, among them routing, DRC and LVS of the whole
macro with the changed slice's GDS merged in, antenna, slack, frozen (0 changes to ports, netlist, placement, clock
tree, pins, pin order and outline against T18), gatesim, bench, coverage and mutants. Two checks are open: electrical,
on the same 34 pins as T18 (worst 0.642 ns), and levels, because the changed slice's own verdict is OPEN.

==========================  ===============  ===============
Figure                      T18 (frozen)     TE2 (ECO)
==========================  ===============  ===============
Setup, func, ss             +1.227 ns        +0.887 ns
Hold, ff                    +0.067 ns        +0.067 ns
Port skew                   0.336 ns         0.336 ns
Clock slew, tt              130.6 ps         130.6 ps
Clock latency, ss           5.35 ns          5.35 ns
Power                       125.2 mW         126.0 mW
Static IR drop              0.71% (12.9 mV)  0.72% (13.0 mV)
Slew pins at ss             34               34
Cells in all levels         93,241           102,205
==========================  ===============  ===============

Setup fell by 0.34 ns on a new worst path, ``u_slice3/scan_out[0]`` to the top's ``scan_out[12]`` (an output
path in the functional mode), because the changed slice's ``scan_out[0]`` comes later in its Liberty view; the
worst register path is T18's (+1.227 ns). The top's own clock and wiring are unchanged, so port skew, clock slew and latency are equal. The power is that of the bench's workload
run with the hold-off count at 31.

The project's own checks on TE2 and E5
--------------------------------------

``make own-checks-eco`` (run as its parts, after both sign-off runs):

==================  ===========================================================================================
Check               Result
==================  ===========================================================================================
four-state reset    PASS on the changed RTL, its synthesized netlist and the routed layout's netlist
scan shift          PASS: 4 chains of the changed slice and 24 of the top, 894 shift cycles at 40 ns each
IR sum              PASS: VPWR 12.80 + 0.12 = 12.92 mV (0.72%), VGND 13.00 + 0.13 = 13.13 mV (0.73%)
level checks        PASS: slice insertion delay 2.197 to 2.391 ns at ss; the slices' registers +0.175 to +0.182 ns
                    from the top's mean (T20 with S8: +0.148 to +0.156 ns); 1,088 slice pins below their top pins
flat timing         FAIL: slack met in both modes (setup +1.050 ns at ss, hold +0.067 ns at ff, +0.384 ns at ss),
                    but 247 slice port figures at ss, in each mode, are worse flat than with the changed slice alone
==================  ===========================================================================================

The flat timing overruns by port group, at ss in each mode (none at ff)::

    pix_win_code hold: 183, worst 0.013 ns
    pix_win_subpixel hold: 53, worst 0.013 ns
    pix_win_valid hold: 10, worst 0.010 ns
    upd_bin setup: 1, worst 0.149 ns (flat slack 8.560 ns, slice alone 8.709 ns)

The changed slice's registers sit 0.03 ns later against the top's mean than the frozen slice's, so its port budgets,
derived from the frozen design, no longer describe its boundary exactly. The overruns are figures against a budget,
not violations: every one of those paths keeps at least 0.9 ns of hold and 8.5 ns of setup flat. Budgets derived
again from TE2 (``make budgets``) and a sign-off of the changed slice against them would close the check; neither
was run.

Run TE3
-------

TE3 is ``make top-eco`` on the new frozen top T22 (``top_clock_feeds.rst``) and the changed slice E6
(``slice_eco.rst``). The target took 23 seconds, since it only swaps the slice masters and writes the GDS. Its
whole sign-off run (``signoff run signoff/tdc_readout_eco.toml -j 6 --record``; excerpt in
``tdc_readout_eco_signoff.txt``) gave::

    SIGNOFF PASS tdc_readout_eco: 31 passed; not applicable: rebuilt, faults, record

Frozen passed with 0 changes to ports, netlist, placement, clock tree, pins, pin order and outline against T22, and
DRC and LVS passed on the whole macro with E6's GDS merged in. The two pending rows of TE2 were removed first,
since ``--only electrical,antenna`` on TE3 found nothing under them.

==========================  ===============  ===============  ===============
Figure                      TE2              T22 (frozen)     TE3 (ECO)
==========================  ===============  ===============  ===============
Setup, func, ss             +0.887 ns        +1.109 ns        +0.510 ns
Hold, ff                    +0.067 ns        +0.096 ns        +0.096 ns
Port skew                   0.336 ns         0.366 ns         0.366 ns
Clock slew, tt              130.6 ps         122.2 ps         122.2 ps
Slew pins at ss             34               0                0
Power                       126.0 mW         125.2 mW         126.1 mW
Static IR drop              0.72% (13.0 mV)  0.71% (12.9 mV)  0.72% (13.0 mV)
==========================  ===============  ===============  ===============

The worst path is again ``u_slice3/scan_out[0]`` to the top's ``scan_out[12]`` in the functional mode. E6's fourth
round made that pin later at the slice's boundary: its slack alone against a zero output delay fell from 9.68 ns
(E5) to 9.51 ns.

``make own-checks-eco`` on TE3 and E6: four-state reset (RTL, netlist, layout), scan shift through 4 slice and
24 top chains (894 cycles at 40 ns), IR sum (VGND 13.00 + 0.13 mV = 13.13 mV, 0.73%) and the level checks (the
slices' registers +0.070 to +0.080 ns from the top's mean) passed. Flat timing met slack but failed on 3 figures
per mode at ss over the first derivation's budgets::

    flat_timing: func  ss_100C_1v60 budget overrun 0.053 ns at u_slice3/scan_in[3] setup: flat slack 1.285 ns, slice alone 1.338 ns
    flat_timing: func  ss_100C_1v60 budget overrun 0.039 ns at u_slice3/scan_out[3] setup: flat slack 1.944 ns, slice alone 1.983 ns
    flat_timing: func  ss_100C_1v60 budget overrun 0.018 ns at u_slice3/scan_out[2] setup: flat slack 2.152 ns, slice alone 2.170 ns

After ``make budgets-eco`` on E6 and TE3 and E6's sign-off against the new budgets (SIGNOFF PASS), ``make
flat-timing-eco`` passed: +0.657 ns of setup at ss and +0.096 ns of hold at ff, in both modes, with no overrun.

Views
-----

``make handoff VARIANT=eco`` wrote every ECO view of TE3 and E6 into ``build/handoff/eco/``. Read from that folder
alone (``make handoff-timing``, the changed slice on its own budgets), the top gives +0.507 ns of setup at ss and
+0.096 ns of hold at ff (sign-off: +0.510 and +0.096 ns), and the changed slice +0.557 and +0.116 ns (sign-off:
+0.557 and +0.116 ns). The link timing at the top's pins is equal to the frozen design's, since the top's own
paths are unchanged. On TE2 and E5 the same reading gave +0.885 and +0.067 ns at the top.
