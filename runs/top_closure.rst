Top closure: scan, clock tree and electrical rules
==================================================

The first routed top (run T9) missed, in the sign-off command: the top's own scan chains (not stitched), 662 pins over the SDC's 0.5 ns slew, three clock leaves over the fanout of 20, 0.81 ns of port skew and 842 ps of clock slew at tt. This note records the runs that followed, each rebuilt from global placement or the clock tree by ``make`` with the flow as committed at the time.

What the first tree looked like
-------------------------------

A script that walks the clock nets of T9 (driver, loads, their bounding box) showed:

- one leaf buffer drove all four slice clock pins, 760 um apart, on a net 2.3 mm long with about 50 antenna diodes: 0.99 ns of slew at the slices' pins at tt;
- the banks' gated trees ended in leaves that clocked registers 400 um apart: the bank logic in the middle channel and the read registers along the SRAM's far edge. Their clock pins saw 0.2 to 0.37 ns at tt;
- the tree builder had put the two branch points of the macro tree (slices and clock gates) on the die's south edge, 1 mm from their loads;
- the east logic's registers were clocked about 0.5 ns after the mean.

The signal slew misses were mostly behind these clock nets, plus a few nets that detailed routing took round the SRAM rows (worst 5.9 ns behind a 768 fF wire).

The flat hold miss listed for T9 (-0.139 ns at ff) came from timing the top on the flow's one ``6_final.spef`` for every corner. With the sign-off run's own ff extraction, the same pin (``u_slice0/upd_bin[8]``) has +0.301 ns. ``scripts/flat_timing.py`` now refuses to run without the sign-off run's per-corner parasitics.

Changes and trials
------------------

All figures in this section are from the clock tree database with placement parasitics at ss, unless a sign-off run is named.

- Scan: the flow stitches the top's 8 chains after global placement (403 and 404 flops). The netlist after the tree shifts through all 24 chains (``scripts/scan_shift.py top``).
- Clock rework after the tree (``flow/top/post_cts.tcl``): macro branch buffers moved to the middle of their loads; a ``clkbuf_16`` under each slice clock pin and a ``clkbuf_4`` beside each SRAM clock pin; registers on branch nets moved to leaves; leaves split when over 20 sinks or 120 um wide; leaf buffers moved to the middle of their registers. Register clock pins then all sat under 200 ps at ss, the slices' pins at 133 ps.
- Global-route repair aims 30% under the slew and capacitance limits. A 40% slew margin made ``repair_design`` loop on the placed top until it crashed; 15% left data nets at 0.6 to 1.2 ns after detailed routing (T10).
- A repair round after detailed routing was tried on T9's routed database: ``repair_design`` found 264 slew misses and inserted 83 buffers, but the detailed router could not read back its own untouched wires (DRT-1010, a non-orthogonal wire on a port-strip net). It was given up. In T10 a report-only version of that hook extracted parasitics before the flow wrote the routed database, which dropped the router's patch wires: sign-off found 373 met3 minimum-area misses. The hook was removed.
- With the top's chains stitched, global routing had 179 overflows at the port strip under slice 3 with met3 derated by 0.1; at 0.0 it had none. After the later tree changes met3 overflowed again (37) until met1 was derated by 0.3 instead of 0.45 and met5 not at all.

Port registers against the mean clock arrival, for the variants of the rework's last step:

==============================================================  ==========  ========================
Last step of the rework                                         Port skew   Hold buffers at the tree
==============================================================  ==========  ========================
none                                                            0.505 ns    ``-``
late leaves fed one level higher (T10)                          0.162 ns    log not kept
that, then clock wires over 500 um buffered (T11)               0.440 ns    825
wires over 500 um buffered, then late leaves fed higher         0.860 ns    44
wires over 500 um buffered only                                 0.782 ns    896
wires over 750 um buffered only                                 0.689 ns    461
wires over 1,000 um buffered only                               0.500 ns    697
late leaves fed higher, then wires over 1,000 um buffered       0.177 ns    595
that, with the macro branches split (T13)                       0.262 ns    409
==============================================================  ==========  ========================

The repair buffers that ``repair_clock_nets`` puts on a long feed are plain ``buf_12`` and ``buf_16`` cells, about 0.4 ns each at ss, which is why buffering after feeding a leaf higher undid the gain.

Run T10
-------

T10 is the tree with late leaves fed higher and no wire buffering, routed and finished, and checked by the sign-off command with ``--only timing,layout,logic`` (``build/signoff/t10``). Passed: structure (the top's chains are stitched), constrained, clocks (port skew 0.243 ns, clock slew 114 ps at tt), slack (setup +0.553 ns, hold +0.043 ns), capacitance and fanout, placement, grid, macros, power (123.7 mW), ir (0.70%), equiv, rtl, crossings. Failed: 260 pins over 0.5 ns of slew at ss (the clock port's net at 1.15 ns, the macro branches at 0.94 ns, the leaves fed higher at 0.82 ns, and data nets up to 1.24 ns), 373 met3 minimum-area misses (the hook above), and one antenna miss on ``u_slice3/scan_in[1]``'s net on met5 (ratio 22,797 against 15,145), which the flow's own antenna repair also left.

The SRAM address and mask pins, listed macro pins, had at most 0.102 ns of slew at ss (``u_bank7/u_sram/u_macro/addr1[7]``), and no pin of the port buffer strip was over the limit.

Run T13
-------

T13 is the flow as committed: late port-register leaves fed one level higher, clock wires over 1,000 um buffered, the macro branches split, global-route repair 30% under the limits, met1 derated by 0.3, and no hook after detailed routing. ``make top-route`` built it from the clock tree stage in a build folder of its own (``TOP_BUILD``), beside the earlier runs, and ``make top-finish`` finished it after the folder was moved into place. Two stage stamps were recorded again by hand, each after an edit that the stage does not read: global placement's, when slew and capacitance margins were taken out of the placement section of the configuration again, and routing's, when the unused hook file was dropped from its inputs. A clean ``make`` rebuilds every stage; global routing had no overflow (821 repair buffers, 4 hold buffers), detailed routing reached 0 violations, and three antenna rounds left 3 nets that the flow's own check also reports.

The sign-off command with ``--only timing,layout,logic`` (``build/signoff/t13_quick``) gave:

====================  ================  ==================
Figure                Value             Limit
====================  ================  ==================
Setup, ss             +0.658 ns         0
Hold, ff              +0.094 ns         0
Port skew             0.472 ns          0.5 ns
Clock slew, tt        117.5 ps          150 ps
Clock latency         5.04 ns           ``-``
Static IR drop        0.70% (12.6 mV)   1.75%
Power (workload)      124.1 mW          ``-``
Router violations     0                 0
Utilization           78.1%             ``-``
====================  ================  ==================

Passed: structure, constrained, clocks, slack, capacitance and fanout, routing, placement, grid, macros, power, ir, equiv, rtl, crossings and the rest of the three groups. Failed, each listed in the open items:

- electrical: 106 pins over 0.5 ns of slew at ss only (tt and ff pass), worst 0.62 ns, mostly the inputs of clock-tree buffers on level-3 and level-4 nets that the leaf splits loaded further, and the scan-enable fan-out in banks 6 and 7 (0.52 ns);
- antenna: 3 nets, two of them the 2 to 3 mm west-edge scan inputs of slices 2 and 3 on met3 (ratios 14,682 and 15,005 against 13,406) and one control-pipeline net on met1 (459 against 400).

The port skew, estimated at 0.26 ns on the tree database, came out at 0.47 ns after routing, so the margin to the 0.5 ns limit is small.

The whole sign-off run of T13 (``signoff run signoff/tdc_readout.toml --record``, about 35 minutes at 14 cores; excerpt in ``tdc_readout_signoff.txt``, figures in ``signoff.csv``) gave SIGNOFF OPEN: 28 checks pass, including the bench (48 cycles a laser period, 32 updates, none lost), coverage, mutants, gate-level simulation (20 of 20), DRC (24 minutes) and LVS of the whole macro with the slices' GDS merged in, and the two misses above stay open. The mutant draw of that run left two survivors of kinds already listed in ``mutants.rst`` (the older write-history entry's valid bit in bank 5, and the second entry of a queue buffer in slice 0).

The project's own checks on T13 with S5:

- ``make scan-shift-top``: all 24 chains shift as stitched (634/635 flops through each slice chain, 403/404 in the top's own), 891 cycles at 40 ns.
- ``make four-state-layout``: no control output unknown after reset (edges 6 to 656, reset released at edge 17).
- ``make level-checks``: utilization 57.0% (slice) and 18.3% (top cells over the top's core); insertion delay 2.19 to 2.39 ns in the slice and 4.36 to 5.65 ns at the top (mean 5.06 ns) at ss; the slices' registers sit 0.52 to 1.01 ns after the top's mean, since the macro branch split put the slice clock buffers on branches of their own; every slice pin lies below its top pin.
- ``make ir-sum``: 12.61 mV on VPWR and 12.72 mV on VGND (0.71%) for both levels added, against 45 mV.
- ``make flat-timing``: setup met in both modes (worst +0.238 ns, ``m_axis_tready`` into the stream output), hold met at ff (worst +0.128 ns); winner words into the slices have +4.468 ns of setup and +0.161 ns of hold at ff, enables out +5.950 ns and +0.251 ns. It fails on the slice port budgets: 871 port figures at ss and 342 at ff are worse flat than with the slice alone, worst 2.71 ns of setup slack on ``u_slice3/scan_out[3]`` and 0.23 ns of hold slack on ``u_slice3``'s ``pix_win_*`` inputs, all still positive.
