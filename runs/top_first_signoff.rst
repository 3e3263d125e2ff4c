Top route and first sign-off checks
===================================

With met2 and met4 no longer derated (run T8), the top's global route had no overflow, with +0.03 ns of setup in the flow's constraints and +0.15 ns of hold. Detailed routing at 8 threads went from 4,560 violations in the first pass to 0 in 22 iterations (25 minutes), and two rounds of antenna repair took 104 violations to none. The finished top (run T9) had +0.20 ns of worst slack in the flow's report, where ``scan_en`` is free.

The sign-off command ran on the finished top by group (``--only timing``, ``layout``, ``logic,gatesim``, ``decks`` and ``project``, each with its own output folder), so the groups could run side by side. The excerpt is in ``tdc_readout_signoff.txt``.

====================  ================  ==================
Figure                Value             Limit
====================  ================  ==================
Setup, ss             +1.673 ns         0
Hold, worst corner    +0.003 ns         0
Static IR drop        0.70% (12.6 mV)   1.75%
Power (workload)      123.4 mW          ``-``
Router violations     0                 0
Utilization           77.9%             ``-``
Clock latency         5.11 ns           ``-``
====================  ================  ==================

Passed: slack, corners, parasitics, sdc, exceptions, placement, antenna, grid, routing, macros, power, ir, size, equiv, rtl, crossings, gatesim (20 of 20), lock, levels, and DRC and LVS of the whole macro with the slices' GDS merged in (21 and 12 minutes). The worst drop lies at the slices (12.5 mV at ``u_slice1``), with each slice carrying the power of its own workload run (about 6.9 mW), so the current that travels furthest is counted. Added to the slice's own 0.12 mV, the drop is 0.71% of 1.8 V against the 2.5% that the specification allows.

Failed, each listed in the open items:

- structure and constrained, from the top's own scan chains, which were not stitched when the top was placed (3,228 undriven and unconstrained scan-data pins, ``scan_in[23:16]`` unread, ``scan_out[23:16]`` constant);
- electrical: 662 pins over the SDC's 0.5 ns slew at ss, one net over its capacitance (``wire11726``, 768 fF), and three gated-clock leaf buffers with a fanout of 21 against 20;
- clocks: the east logic's port registers 0.81 ns after the mean arrival (limit 0.5 ns with macros), and 417 clock pins over 150 ps of slew at tt, worst 842 ps;
- record: no whole run of the top yet.

The hold slack of +0.003 ns leaves no margin, and the project's flat timing of both routed levels (``make flat-timing``) misses hold at ff by 0.139 ns on the slices' ``upd_*`` and ``rsp_*`` outputs into top registers, which the top's check against the slice's Liberty view does not show. Setup is met flat in both modes, worst +1.298 ns inside a slice.
