Top clock structure, scan enable and the repair after routing
==============================================================

Run T13 met timing, but its clock was the stock tree with a rework tuned over nine variants. The top's own registers spread over 1.31 ns at ss, the slices' registers sat 0.52 to 1.01 ns after the top's mean, the port skew was 0.472 ns against 0.5 ns, and most of the 106 slew misses were inputs of clock buffers that the leaf splits had loaded. Run T14 replaces the tree with one built from the floorplan, and adds a placed scan-enable tree, repeaters on the slices' scan wires and a repair stage after detailed routing.

The clock tree
--------------

The structure is written in ``flow/top/pre_cts.tcl`` and ``flow/top/post_cts.tcl``, and finds its sinks and floor points by query:

- The slice trunk runs from the west clock pin up the west margin and east in the channel under the slices, to an H whose four ends are a ``clkbuf_16`` right under each slice clock pin. Every slice pin sees the same wire and the same seven buffers.
- The register trunk runs down the west margin and east in the middle channel between the SRAM rows, to an H that ends in one node per SRAM column. A feed along the same channel and up the east logic's centre serves the east logic.
- Below each column node, one root drives the column's free-running registers and a ``clkbuf_8`` beside each bank's clock gate feeds the gate. The tree builder grows local trees only below these 13 roots and gated clocks (``-clk_nets``), with clusters of at most 16 sinks within 60 um.
- Registers that the builder leaves on its branch nets move to the nearest leaf, and each SRAM clock pin gets a ``clkbuf_4`` fed from the nearest leaf of its bank's gated tree.
- Each group's mean arrival at ss is then measured on placement parasitics. ``clkbuf_4`` delay cells go in front of each group's root until the group is within half a cell of the latest group, and in front of the slice trunk until the slices' pins sit at that mean less the slice's own insertion delay (2.29 ns at ss, the level checks of S5). A delay that every register group needs goes once in front of the register trunk.

The trunk buffers stand at most 800 um apart. Each then drives up to about 0.18 pF, with 0.29 ns of slew at ss, against the SDC's 0.5 ns. A first trial at 400 um put the slices' pins 3.8 ns after the clock pin through ten buffers of 0.36 ns each, and every register group was then delayed to match. At 800 um the same pins were reached in 3.29 ns. Dropping the shared root buffer, so that each trunk starts at the clock pin, took off another 0.3 ns.

Figures at the clock tree stage, ss, placement parasitics:

=================================================  ======================  =====================
Figure                                             T13                     T14
=================================================  ======================  =====================
Top registers, earliest to latest                  1.31 ns apart           5.22 to 5.65 ns (0.43)
Slice registers against the top's mean             +0.52 to +1.01 ns       +0.04 ns
Port registers, furthest from the mean             0.262 ns                0.151 ns
Group means (columns, banks, east)                 ``-``                   5.34 to 5.53 ns
Delay cells put in                                 ``-``                   25
=================================================  ======================  =====================

The latency of the top's own registers is about 5.4 ns at ss, against 5.04 ns in T13, because they now wait for the slices' registers, which sit 2.29 ns below a slice pin that is itself 3.2 ns from the clock pin. The latency of the slices' registers fell from about 6.1 ns to 5.47 ns. The figures after routing are in the sign-off record below.

The flow's own timing, with ``scan_en`` left free at the functional period, shows -0.49 ns of setup on the paths from ``scan_en`` to the scan-enable pins of slices 2 and 3, which end on the slice's 2.98 ns library setup. Sign-off's shift mode times these paths at 40 ns, as the plan's section "Levels" says.

Scan enable and scan wires
--------------------------

Timing-driven placement left its own buffers on the scan enable. ``flow/top/scan_nets.tcl`` takes them off (365 on T13's placement) and builds a tree by place: a trunk buffer per SRAM column band and for the east logic in the middle channel, leaves of at most 16 pins within 150 um and branches of at most 10 leaves within 600 um. On T14 this gave 5 trunk buffers, 44 branches and 348 leaves, with at most 13 pins on a trunk net. The resizer's ``remove_buffers`` stopped on the parasitics left from timing-driven placement (EST-0104), so the script takes the buffers off in the database itself.

The 28 scan wires between the west edge and the slices get a ``buf_4`` every 600 um along the channel under the slices, in place of the placement's own buffers.

An inclusive placement region for the command buffer and stream output under the port strip made global placement diverge (GPL-0305): the placer counted the die's fixed area, 305,464 um2, into a region of 28,539 um2. ``flow/top/east_logic.tcl`` instead moves the 66 registers on the command and stream pins right under their port buffers after global placement.

The repair after detailed routing
---------------------------------

A repair round on T9's routed database had stopped with DRT-1010 (non-orthogonal wire). ``flow/top/route_eco.tcl`` runs before the fill cells in the route stage, and was first tried on T13's routed database:

- The routed wires are extracted at each corner in a session of its own. In the same session the extraction rewrote wires, and the router then stopped on them.
- With that change the router still stopped on kept wires of untouched nets at ports and macro pins (``scan_out[22]`` at the west edge, SRAM and slice pins). Every net with a port or a macro pin is therefore routed again along with the touched nets: 3,614 nets on T13.
- On T13 it found 106 slew, 0 capacitance and 3 antenna misses (the sign-off run had found the same 106 and 3). ``repair_design`` found only 16 slew misses on its own estimate and added 22 buffers; routing again and one antenna round left 77 slew, 2 capacitance and 0 antenna misses. It took 21 minutes at 4 threads. The slew misses left are on clock nets, which ``repair_design`` does not touch.

Run T14 after routing
---------------------

T14 was built by ``make`` from global placement in a build folder of its own. Global routing had no overflow (21.3% usage, 601 hold buffers), and detailed routing reached 0 violations after four antenna rounds (134, 7 and then no antenna violations), in 45 minutes at 8 threads.

The repair stage then found 349 slew misses at ss and no antenna miss. Two causes stood out:

- 167 register clock pins at up to 0.76 ns. The tree builder had placed some leaf buffers between registers on both sides of an SRAM, for example ``clkbuf_4_13__f_clock_column1``, whose 10 registers sit in the channel under slice 1 (y 972 to 1,005 um) and which legalisation put in the middle channel (y 507 um), with 0.31 pF of wire.
- The buffers at the centres of the two H trunks drove both halves, 1,520 um of wire, and their loads saw 0.59 to 0.61 ns.

The extracted SPEF also lost nodes of 532 nets (STA-1652), because the trunk, scan-enable and repeater nets had the same names as their drivers, and a node ``name:index`` of such a net reads as a pin of the instance. The repair stage now renames those nets first.

Moving the 57 far leaf buffers to their registers in the repair stage, and splitting the two trunk centres there, left global routing's incremental pass in its maze routing (``FastRouteCore::mazeRouteMSMD``) for over 25 minutes on one thread, twice, the second time with the tree's non-default rules taken off. Both runs were stopped, and T14 was not finished.

Run T15
-------

T15 makes both fixes before routing, from T14's placement:

- each half of an H starts with its own buffer at the centre (``flow/top/pre_cts.tcl``);
- after the tree is built, a leaf wider than 120 um or over 20 sinks is cut at the largest gap between its registers, with a copy of its buffer for the second half, and every leaf buffer moves to the middle of its registers (``flow/top/post_cts.tcl``).

At the clock tree stage (ss, placement parasitics), the top's registers sit at 5.15 to 5.80 ns (0.66 ns apart, against 0.43 ns in T14), because a leaf that moved across an SRAM now has a long input wire. The slices' registers are 0.00 ns from the top's mean, port registers within 0.18 ns of it, and 21 delay cells were put in.

Detailed routing of T15 took 52 minutes at 8 threads and reached 0 violations after four antenna rounds (156, 19, 4 antenna violations). The repair stage then found 536 slew misses at ss, 1 capacitance miss and no antenna miss, worse than T14:

- 314 of the pins are antenna diodes, and 179 are buffer inputs. The splits of the widest leaves had moved the long wires up one level: ``clkbuf_4_15_0_u_bank2/gated_clk`` and its two split copies saw 1.47 ns, and the level-4 buffers of column 0's tree and their split copies 0.71 to 0.73 ns. Those clusters were the banks' gated registers, which lie on both sides of an SRAM (the bank logic in the middle channel and the read registers along the SRAM's far edge).
- A few data nets in the banks' rows reached 1.1 to 2.5 ns (``u_bank5/place11613/A``).

T15 was stopped in its repair stage and not finished.

Run T16
-------

The cause common to T14 and T15 is a local tree that reaches across an SRAM. In T16 each column's free-running registers and each bank's gated registers get one root for each band that the SRAM rows separate: the channel under the slices, the middle channel with the side channels, and the row along the south edge. The band roots sit at the middle of their registers, so the tree builder never clusters registers from two bands, and the balancing step treats each band as a group of its own (25 local trees in all).

At the clock tree stage (ss, placement parasitics):

=================================================  =================  =================  =================
Figure                                             T14                T15                T16
=================================================  =================  =================  =================
Top registers, earliest to latest                  5.22 to 5.65 ns    5.15 to 5.80 ns    5.44 to 5.85 ns
Spread of the top's registers                      0.43 ns            0.66 ns            0.41 ns
Slice registers against the top's mean             +0.04 ns           0.00 ns            +0.03 ns
Port registers, furthest from the mean             0.151 ns           0.183 ns           0.208 ns
Delay cells put in                                 25                 21                 52
=================================================  =================  =================  =================

The slice registers' latency is 5.67 ns at ss, against about 6.1 ns in T13; each half of an H now starts with its own buffer.

Global routing of T16 had no overflow (20.6% usage, 548 hold buffers against a hold margin of 0.15 ns), and detailed routing reached 0 violations after its antenna rounds, in 45 minutes at 10 threads. The repair stage found 382 slew misses and 1 antenna miss. Most of the slew misses sat on the eight gated clocks: each bank's clock gate now drove its band roots, one of them beyond the SRAM, with its weak output (0.92 to 1.37 ns at the loads, with up to 11 antenna diodes on the net). The stage therefore puts a ``clkbuf_16`` beside each gate whose loads see more than 0.45 ns (8 gates), and splits the two register-trunk buffers over 0.45 ns. With those 10 cells, ``repair_design``'s 45 and the 3,673 nets at ports, macro pins and touched cells routed again, it left 71 slew misses, 7 capacitance misses and no antenna miss (15 minutes at 12 threads). The route stage's stamp was recorded again by hand after this stage was run on its own, since only the stage's last step had changed; a clean ``make`` runs the whole stage.

Sign-off of T16
---------------

The whole sign-off run of T16 (``signoff run signoff/tdc_readout.toml --record``, 22 minutes at 12 threads; excerpt in ``tdc_readout_signoff.txt``) gave SIGNOFF FAIL with 29 checks passed and only the electrical check failed. Antennas, DRC (0) and LVS of the whole macro pass.

=========================  =================  =================
Figure                     T13                T16
=========================  =================  =================
Setup, ss                  +0.658 ns          +0.435 ns
Hold, ff                   +0.094 ns          +0.025 ns
Port skew                  0.472 ns           0.315 ns
Clock slew, tt             117.5 ps           127.9 ps
Clock latency              5.04 ns            5.33 ns
Antenna nets               3                  0
Slew misses at ss          106                71
Capacitance misses, ss     0                  6
Fanout misses              0                  2
Power                      124.1 mW           125.2 mW
Static IR drop             0.70%              0.72% (12.9 mV)
=========================  =================  =================

The run failed rather than stayed open because two fanout items had not been listed: the leaf splits put a split copy on a net that already drove 20 pins (``clkbuf_0_clock_column1_middle`` and ``clkbuf_1_0__f_clock_column3_upper``, 21 each). They are now in the open items, and the flow skips a split under a net at the fanout limit; T16 was built before that change. The worst slew and capacitance misses sit on one data net in bank 5, where the repair stage's ``repair_design`` left a ``load_slew`` buffer driving 177 fF (3.2 ns at ss), and the others on antenna diodes and buffer inputs in the bank rows.
