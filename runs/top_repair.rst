Top repair after routing, runs T17 and T18
==========================================

Run T16 failed sign-off on its electrical check only: 71 slew pins, 6 capacitance pins and 2 fanout pins at ss. Runs T17 and T18 go after the causes from T16's own reports, with the placement and clock tree of T16 unchanged up to the leaf splits. Both were built by ``make top-finish`` at 8 threads.

Causes in T16
-------------

The worst nets of T16's sign-off report were read in its routed database:

- The worst misses were the repair stage's own buffers. ``u_bank5/load_slew14757`` (``clkbuf_1``) stood 508 um from its only load and drove 177 fF, 3.2 ns at ss. ``wire14784`` (``clkbuf_2``) drove a load 700 um away. The repair read the extracted parasitics, and a net that it made or changed had no parasitics at all (``EST-0027 no estimated parasitics. Using wire load models``), so every new net looked like a wire of zero length.
- Two of its fanout buffers were delay cells (``fanout14755`` and ``fanout14756``, ``clkdlybuf4s15_1``).
- A column's feed to its upper band went round the SRAM. ``clock_column3`` (``clkbuf_16``) drove ``clock_delay14`` 500 um above it over 350 um of met1 and met2 in the east channel, 0.35 pF in all, and the sink saw 0.66 ns.
- The fanout pins were leaf splits on nets already at the limit of 20, fixed in the flow after T16 was built.

Run T17
-------

T17 changes three things in the route stage and takes the fanout fix at the clock tree stage:

- ``flow/top/route_eco.tcl`` estimates every net from placement and then reads the extraction over the estimate, so that a net which the repair makes or changes is estimated again from placement. The estimate comes after the stage's clock edits, because an edit after it leaves nets marked stale and the repair then stops (``EST-0104 inconsistent parasitics state``). On T16's routed database this made the repair size its new buffers to their wires (``buf_12`` and ``buf_16`` in place of ``clkbuf_1`` and ``clkbuf_2``).
- Delay cells are kept out of the repair.
- Clock nets route on met3 to met5 (``set_routing_layers -clock met3-met5`` in ``flow/top/pre_global_route.tcl``).

Global routing had no overflow (20.6% usage), and the flow's own slack after it was -0.62 ns (T16: -0.57 ns), on the ``scan_en`` paths that the flow times at the functional period. The route stage then gave:

=====================================  ============  ============
Figure, ss, the stage's own extraction T16           T17
=====================================  ============  ============
Slew misses after detailed routing     382           180
Slew misses after the repair           71            80
Capacitance misses after the repair    7             0
Antenna misses after the repair        0             1
Router violations after the repair     0             4 (met5 shorts)
=====================================  ============  ============

The repair's buffers now drive their wires, and no capacitance miss is left. Two new faults stood in the way:

- The router ended its 64 iterations with a short on met5 (``srcs: net:VPWR net:net14771``, at 3,068.8 um, 1,199.8 um). The driver of ``net14771`` was ``wire14780``, a ``sky130_fd_sc_hd__probe_p_8``. Probe cells carry metal on every layer, and the platform keeps them out of every stage by its dont-use list. The route stage sets no list of its own, and with real wire loads the repair now reached for the strongest buffer in the library.
- Most of the 80 slew misses are antenna diodes and the inputs that they load: 40 diodes on the scan wire into ``u_slice3/scan_in[3]`` (0.61 ns), 11 on the feed of ``clock_delay39`` (0.64 ns), 6 on that of ``clock_delay14`` (0.54 ns). The repair sizes the drivers first, and the antenna rounds that follow add the diodes.

T17 was finished to GDS, but it was not signed off, since the short fails DRC and LVS. Its databases are kept in ``build/top_t17``.

Run T18
-------

T18 starts from T17's routed database. The top's detailed routing is now a stage of its own, so a change to the repair does not route the whole top again; its stamp for T17's database was written by hand from the same inputs. The repair stage:

- sets the platform's dont-use list, with the delay cells, before it repairs anything
- repairs in up to two rounds, each with its own extraction, so that the second round sees the diodes of the first

The route stage then gave (the stage's own extraction, ss):

==============================  ============  ============  ============
Figure                          T16           T17           T18
==============================  ============  ============  ============
Slew misses, first round        71            80            80
Slew misses, second round       ``-``         ``-``         34
Capacitance misses              7             0             0
Antenna misses                  0             1             0
Router violations               0             4             0
Cells added by the stage        55            37            41
==============================  ============  ============  ============

The second round found 9 slew violations, resized 3 cells and put in 4 buffers, and rerouted 3,580 nets (the changed nets and every net at a port or macro pin). The route stage took 38 minutes at 8 threads, the finishing stage 6.

Sign-off of T18
---------------

The whole sign-off run (``signoff run signoff/tdc_readout.toml -j 8 --record``, 24 minutes; excerpt in ``tdc_readout_signoff.txt``) gave SIGNOFF OPEN: 29 checks passed, and only the electrical check is open, on its pending row::

    slew/func/ss_100C_1v60: 34 pins over; worst ANTENNA_69/DIODE 0.6424 ns (at most 0.5)
    SIGNOFF OPEN tdc_readout (not signed off): 29 passed; open: electrical

=========================  =================  =================
Figure                     T16                T18
=========================  =================  =================
Setup, ss                  +0.435 ns          +1.227 ns
Hold, ff                   +0.025 ns          +0.067 ns
Port skew                  0.315 ns           0.336 ns
Clock slew, tt             127.9 ps           130.6 ps
Clock latency, ss          5.33 ns            5.35 ns
Slew misses at ss          71                 34
Capacitance misses, ss     6                  0
Fanout misses              2                  0
Antenna nets               0                  0
DRC, LVS                   clean              clean
Power                      125.2 mW           125.2 mW
Static IR drop             0.72%              0.71% (12.9 mV)
=========================  =================  =================

Setup gained 0.8 ns because the data nets that T16's repair had left at up to 3.2 ns of slew are now buffered to their wires. The 34 pins left are four nets:

- the feeds of three upper bands from the middle channel (``clock_delay39`` 0.642 ns, ``clock_delay14`` 0.537 ns, ``clock_delay42`` 0.511 ns), each with 6 to 11 antenna diodes, and ``clock_bank6_middle`` (0.507 ns) on the first of them
- one data input, ``place12835/A`` (0.542 ns)

``repair_design`` does not touch clock nets. The worst feed runs 440 um on met1 and 412 um on met2 round the SRAM. Clock nets in T18 hold 30.5 mm of met1 in all, against 29.9 mm in T16, so ``set_routing_layers -clock met3-met5`` did not lift them.

Run T19, stopped
----------------

T19 tried to give each band feed a driver halfway round its SRAM. In the repair stage's first round, every delay cell whose feed crosses an SRAM row (12 of them) moved into the nearest side channel between SRAM columns, at the row's mid-height, as a ``clkbuf_16``. The route stage's first round then left 82 slew misses (T18: 80), and the feeds came out worse where the nearest channel lay on the far side of the column::

    clock_delay14/A     1.09 ns  (T18: 0.537 ns)   moved from x 2,672 um to the channel at x 2,310 um
    clock_delay15/A     0.58 ns  (T18: within the limit)
    clock_delay39/A     0.50 ns  (T18: 0.642 ns)

T19 was stopped in its second round and T18's databases restored. The change was not kept in the flow. A feed that follows the channel the router takes, or a band fed from the slice trunk in the north channel instead of across the SRAM, are the next steps for these three nets.
