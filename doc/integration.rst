Integration notes
=================

The readout is delivered as one hard macro, ``tdc_readout``, of 3,300 by 1,520 um. It holds four ``macropixel_slice`` partitions of 739.68 by 462.40 um along its north edge and eight SRAM banks below them. These notes give what the chip integration team needs to place the macro, feed it, time it and test it. What is seen at the ports and registers is in the *Interface specification*, and the reasons behind the floorplan and the slice budgets are in the *Gretna-TDC readout plan* and in *Slice budgets and outline*.

Placement and pins
------------------

The macro is placed with its north edge against the SPAD array. Every signal pin lies on the north or the west edge, and the south edge carries only the supply pins, facing the pad ring.

=====  =======  =====  ===========================================================
Edge   Layer    Pins   Contents
=====  =======  =====  ===========================================================
North  met2     1,142  The array's 1,088 signals, then the command link and stream
West   met3     51     ``scan_in[23:0]``, ``scan_en``, ``clk``, ``rst_n``, ``scan_out[23:0]``
South  met4     20     VPWR and VGND, 10 each
=====  =======  =====  ===========================================================

The array pins run in macropixel order from west to east, 92.46 um per macropixel (an eighth of a slice), with the 34 pins of macropixel m together: ``pix_win_valid[m]``, ``pix_win_subpixel[4m+3:4m]``, ``pix_win_code[12m+11:12m]``, ``pix_enable[16m+15:16m]`` and ``pix_arm[m]``. The first pin centre is at x = 41.63 um and the last (``pix_arm[31]``) at 3,058.77 um. The 54 command and stream pins follow at 3,222.53 to 3,289.23 um, towards the serializer. The west pins lie between y = 603.50 and 956.42 um, with ``scan_in[0]`` at the top. Signal pins are 0.28 by 1.0 um on met2 and 1.0 by 0.3 um on met3.

The pin-order file (``pin_order.tsv`` in the views) gives the edge, layer and centre of every pin at both levels, and for each top pin the slice pin below it. It is written from the floorplan geometry by ``flow/floorplan/pin_order.py`` and places the pins of both flows. The pins of both abstracts agree with it.

The slices' north edges lie 43.04 um below the macro's, behind a strip of port buffers with one buffer under each array pin, and every slice array pin lies directly below its top pin. The macro routes on met1 to met5, and its abstract blocks li1 to met5 over the macro, so the chip must not route over it.

Supplies
--------

There is one supply pair, VPWR at 1.8 V and VGND. The SRAMs' vccd1 and vssd1 are joined to them inside. Each rail enters through 10 met4 pins on the south edge, 0.3 um deep, at the south ends of the macro's channel straps. The pins stand in five groups, and each group holds one 12 um and one 6.5 um wide pin of each rail:

=====  ==========================
Group  x (um)
=====  ==========================
1      6.36 to 54.36
2      766.28 to 814.28
3      1,526.20 to 1,574.20
4      2,286.12 to 2,334.12
5      3,046.04 to 3,094.04
=====  ==========================

The static drop limit is 2.5% of 1.8 V (45 mV) per rail, from the south-edge pins to any cell. It is shared as 1.75% (31.5 mV) at the top and 0.75% (13.5 mV) in a slice, because the two drops add at a slice cell. Sign-off fed the grid at the 20 south-edge pins only, with 8 mW for each SRAM macro, and measured:

============================  =====================  ===========
Figure                        Measured               Run
============================  =====================  ===========
Top static drop               0.71% (12.9 mV)        T22
Slice static drop             0.0067%                S7
Both levels added             0.72% (VGND 13.02 mV)  T22 and S8
Power at the bench workload   125.2 mW               T22
============================  =====================  ===========

The chip grid must feed every south-edge pin, since these figures assume it. The chip grid's own drop up to the pins is not included in them.

Clock, reset and scan entry
---------------------------

``clk`` is the only clock. It runs at 13.333 ns (75 MHz) in the functional mode and at 40 ns (25 MHz) in scan shift, with ``scan_en`` high. The constraints assume a ``clkbuf_8`` driving the pin. The macro's own tree has an insertion delay of 5.20 to 5.62 ns to the top's registers at ss_100C_1v60 (mean 5.42 ns), and the slices' registers sit 0.04 to 0.05 ns after that mean (level checks on T22 and S8). Sign-off holds the registers on port paths within 0.5 ns of that mean, and run T22 has 0.366 ns. The Liberty views carry the insertion delay in their arcs, so chip-level timing with them needs no latency of its own.

``rst_n`` is a synchronous reset, active low. It is registered at the west pin, again in each column and once more inside each unit and slice, so every flop sees it three edges after the pin. It is timed like any data input (see Port timing), so the chip must release it synchronously to ``clk``. ``cmd_ready`` rises at most 530 edges after ``rst_n`` is first sampled high, once the banks have been cleared.

Scan enters on the west edge. The slices' scan pins are wired to the west edge without a register, and ``scan_en`` forces every clock gate open.

Scan chains
-----------

Every flop is a scan flop. The chain lengths below are counted in the final netlists of both levels:

==========  ==========================  ========================================
Chains      Flops                       Path
==========  ==========================  ========================================
0 to 15     634 (even), 635 (odd)       Chain 4p+k is chain k of slice p
16 to 23    403 (even), 404 (odd)       The top's own flops
==========  ==========================  ========================================

There are 24 chains and 13,380 flops. Loading the longest chain takes 635 shift cycles (25.4 us at 40 ns). The chains are stitched by location after placement, so their order follows the layout, not the RTL. The order is read from the final netlist, where each flop's scan input (SCD) follows the previous flop's output, in places through a buffer.

Port timing
-----------

The port budgets are set in the constraints, counted from the mean clock arrival at the macro's registers. The SDC finds that arrival with ``at_mean_arrival``, which refers each delay to the register clock pin nearest the mean. Every minimum is 0.

================================================  ===========  ============  ================
Ports                                             Input max    Output max    Driver or load
================================================  ===========  ============  ================
``pix_win_*``                                     4.7 ns       ``-``         ``buf_2``
``pix_enable*``, ``pix_arm*``                     ``-``        4.7 ns        20 fF
``cmd_data*``, ``cmd_valid``, ``cmd_ready``       6.7 ns       6.7 ns        ``buf_4``, 30 fF
``m_axis_*``                                      7.3 ns       7.3 ns        ``buf_4``, 30 fF
``rst_n``                                         6.7 ns       ``-``         ``buf_4``
``scan_*``                                        5.0 ns       5.0 ns        ``buf_4``, 30 fF
================================================  ===========  ============  ================

At the pins, the command link and the stream see the figures below in the Liberty views of the frozen design (``scripts/pin_timing.py``, which ``make handoff`` runs; figures from the views of T22), against the edge at the ``clk`` pin. Setup and hold are the largest over the pins and both data edges, and clock-to-output is given at 30 fF. A negative setup means that the data may arrive after the edge at the pin, because the registers are clocked after the insertion delay.

======================================================  ===============  ===================  ===================
Pins                                                    Figure           ss_100C_1v60         ff_n40C_1v95
======================================================  ===============  ===================  ===================
``cmd_data*``, ``cmd_valid``                            Setup, hold      −1.024, 2.974 ns     −0.622, 1.209 ns
``m_axis_tready``                                       Setup, hold      −1.165, 3.486 ns     −0.616, 1.355 ns
``cmd_ready``                                           Clock to output  7.094 to 7.132 ns    2.556 to 2.622 ns
``m_axis_tdata*``, ``tvalid``, ``tlast``, ``tuser``     Clock to output  5.969 to 7.264 ns    2.195 to 2.665 ns
======================================================  ===============  ===================  ===================

Views
-----

``make handoff`` first brings both levels through their flow stages, which keep their results when the inputs are unchanged. It then writes the views of the frozen design into ``build/handoff/frozen/`` from the routed databases, and lists them at the end. It fails if a database is missing or if any view is missing or empty. The chip integrates ``tdc_readout`` as one block. Its netlist instantiates ``macropixel_slice`` four times, so the slice's views are needed to time or simulate below the top's Liberty view, while the top's GDS already has the slices merged in. In the table, <design> is ``tdc_readout`` or ``macropixel_slice``, and <corner> is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95.

=======================================  ==============================================================
File                                     Contents
=======================================  ==============================================================
``<design>.gds``                         Layout. The top's has the slices and the SRAMs merged in
``tdc_readout.lef``                      Abstract of the macro, with its signal pins, VPWR and VGND
``macropixel_slice.lef``                 Abstract of the slice, as the top was built with it
``<design>_<corner>.lib``                Timing view
``<design>.v``                           Final netlist, scan included
``<design>_<corner>.spef``               Parasitics
``constraints/*.sdc``                    Both levels' constraints, with the ``func`` and ``shift`` modes
``pin_order.tsv``                        Pin order of both levels
``budgets.rst``                          *Slice budgets and outline*
``sources.sha256``, ``manifest.sha256``  SHA-256 of the databases read and of every view
=======================================  ==============================================================

Points to note about the views:

- Each Liberty view is written in an OpenROAD session of its own. With several corners loaded, every view takes the slow corner's clock-to-output, which would hide hold misses in the chip.
- The Liberty views are written from the flow constraints, in which ``scan_en`` is free, so they hold the arcs of both modes. The ports' driving cells are left out, because ``write_timing_model`` would count them into every arc. The top's SDC sets them whatever ``timing_model`` says, so the hand-off script skips ``set_driving_cell`` while it reads that SDC. With them kept in, every clock-to-output at ss came out 0.107 ns longer.
- The SRAMs have a typical view only, and the constraints derate their delays by 10% each way at every corner.
- The SPEF files are OpenROAD extractions (``extract_parasitics``) with the kit's OpenRCX rules, maximum at ss, nominal at tt and minimum at ff, with the kit's resistance for each cut layer (the technology LEF gives none). Sign-off extracts its own parasitics.
- The netlists keep the antenna diodes (1,375 at the top of run T22, 576 in the slice) and leave out fill, tap and decap cells. A netlist without the diodes, as the flow writes it, read 0.12 ns less hold at ff than sign-off on three scan inputs of bank 3 (-0.05 ns), because the SPEF's diode pins then carry no capacitance.
- The Liberty views list VPWR and VGND as plain inputs without arcs, and the netlists have no supply ports.
- The top's abstract has no antenna values. The slice's abstract gives every input pin an antenna gate area of 0.06 um2, as the top's flow read it.
- The base SDC of each level sources ``/opt/signoff/sdc.tcl``, the sign-off tool's file that defines ``at_mean_arrival``. That file is not part of the views. The mode files source the base SDC as ``constraints/<design>.sdc``, so a tool that reads them must run in the view folder.

The frozen views of T22 and S8 were read back as follows. Every Liberty view loads in sta, with 1,193 signal pins and a cell area of 3,236,544 um2 at the top, and 349 signal pins and 182,369 um2 in the slice. Read in OpenSTA from the view folder alone (``make handoff-timing``: netlist, SPEF and functional SDC, one session a corner), the top gives +1.111 ns of setup at ss and +0.096 ns of hold at ff, against +1.109 and +0.096 ns in sign-off on its own extraction, and the slice +0.257 and +0.056 ns, as in its sign-off. The slice's Liberty views that the top was built and signed off with were written by the flow's ``slice-views`` stage, whose extraction gives the cut layers no resistance; flat timing, which reads both levels' netlists on sign-off's own parasitics, covers the difference and passes.

Late change
-----------

The neighbour hold-off change gives a meaning to HOLDOFF bits 12:8, which the frozen design reserves (they read 0). It changes the slice logic only. The outline and every pin of both levels stay as described above. Both levels get an ECO variant of every view, written by ``make handoff VARIANT=eco`` into ``build/handoff/eco/`` from the ECO databases. Their locations are set by ``ECO_SLICE_RESULTS`` and ``ECO_TOP_RESULTS``, which default to ``build/macropixel_slice_eco/results/sky130hd/macropixel_slice/base`` and ``build/tdc_readout_eco/results``. ``make handoff`` does not build the ECO databases, and it stops with an error naming the first one that is missing.

The hold-off acts on the edge-adjacent subpixels of the interface specification's 4 x 4 numbering (s = 4 x row + column on ``pix_win_subpixel`` and ``pix_enable``). The array's own subpixel order must match that numbering, or the wrong subpixels are held off; the chip team should confirm it with the pixel team.

What the ECO changed, at each level:

- The slice (run E6, ``make slice-eco``) is the frozen slice's routed database with the hold-off patched in: 4,684 cells added and 125 swept by the patch, five NEIGHBOUR flops put into scan chains 1 and 2 (the slice's chains are now 634, 636, 638 and 635 flops long, the top's chains 0 to 15 accordingly), four repair rounds that resized and added buffers, and every signal net routed again. It is timed against port budgets of its own (``make budgets-eco``). Its outline, pins, pin order, supply grid and taps are the frozen slice's (sign-off's ``[frozen]`` table: 0 changes), and every wire keeps the frozen slice's 0.99 um clearance from its west and east edges.
- The top (run TE3, ``make top-eco``) keeps the frozen top's netlist, placement, clock tree, wiring and pins. Its database is written again with the four slice instances on the changed slice's abstract, and its GDS merges the changed slice's GDS.

====================================  ==================================  ========================================
Figure                                Frozen (S7, T22)                    ECO (E6, TE3)
====================================  ==================================  ========================================
Slice setup slack, func, ss           +0.257 ns                           +0.557 ns (own budgets)
Slice hold slack, ff                  +0.056 ns                           +0.116 ns
Slice slew, ss                        clean                               clean
Top setup slack, func, ss             +1.109 ns                           +0.510 ns
Top hold slack, ff                    +0.096 ns                           +0.096 ns
Flat setup and hold                   +1.165 ns at ss, +0.096 ns at ff    +0.657 ns at ss, +0.096 ns at ff
Static drop, both levels added        0.72% (VGND 13.02 mV)               0.73% (VGND 13.13 mV)
Power at the bench workload           125.2 mW                            126.1 mW (hold-off count 31)
Slice scan chains                     634 and 635 flops                   634, 636, 638 and 635 flops
====================================  ==================================  ========================================

Both levels of the ECO give SIGNOFF PASS in their recorded runs, and flat timing of the ECO finds no slice port budget overrun. Release 1.0 is commit 321a435: ``make signoff`` from a clean checkout of it (run C1) gave SIGNOFF PASS for all four configurations with every figure of this table, and its final DEF files and netlists are byte-equal to those of S8, T22, E6 and TE3. The link timing at the top's pins is that of the frozen design. The ECO's views are written by ``make handoff VARIANT=eco`` into ``build/handoff/eco/``.

Spare cells and metal-only changes
----------------------------------

From release 1.1 both levels carry spare cells in their fill space, in groups on a grid over the standard-cell area (mix, spread and ties in the *Gretna-TDC readout plan*, section "Spare cells"). The list below, by type, count and place, is generated by ``scripts/spare_list.py`` from the spare stage's records of runs SP1 and TSP1 into ``doc/spare_cells.inc``. Coordinates are in the level's own frame, and a group spans the fill space nearest its grid point.

.. include:: spare_cells.inc


A later fix on metal and via layers only is made in the same way as the overflow-code change (``flow/spare/metal_change.tcl``):

1. Write the change into the specification and the model, and carry the RTL, model and bench changes as patches on top of the released ones.
2. Map the change onto gates of the spare mix by hand, with the reset and enable terms taken from the existing D nets of the registers, so that no register is added. Keep each old D's path to its register as deep as it was, put the new logic's depth on the paths with time to spare, and end each register's D in a gate that pulls up through parallel transistors (an inverter or a NAND): in run M4 the NOR-type spares that drove mapped registers took 0.65 to 1.08 ns at ss.
3. Script the edit on the spare base's routed database: find the registers and nets by name and choose the spares in phases, the gates that load a weak existing net (a drive-1 D driver, a code register) first and beside it, then the gates that drive the registers, then the rest. Give each function the spare types that can build it with their spare inputs tied to the group's tie nets (``flow/spare/metal_change.tcl`` lists them), since the nearest group seldom has enough of the natural type. A spare is free while its output has no net and every input is on a ``spare_tie_*`` net; the spares that the overflow change uses, listed in the metal-only slice's ``metal_change.tsv`` and ``metal_antenna.tsv``, are not free. Clear dont_touch for the edit, reconnect, set dont_touch again, take away a tie net that has lost every load, destroy the wires of every net that gained or lost a pin and route them again by global route and detailed route. Try the choice first with ``make slice-metal-trial``, which stops at global route; its figures rank mappings but read far too well, so judge the routed database with ``make slice-metal-paths``. A diode is a new cell and jumpers can't be added to nets routed in detail, so a net that breaks the antenna rule takes the input of the free combinational spare nearest its failing pin as added gate area (``flow/spare/metal_antenna.tcl``).
4. Finish the database with ORFS, write the slice's views, and give the top the changed slice's abstract, views and GDS without touching its own database.
5. Sign off both levels with a ``[frozen]`` table on the spare base that keeps ``base_layers``, and ``files.synth`` set to the synthesis of the changed RTL, so that equivalence holds the hand-made edit to the RTL.

A spare flip-flop used by a fix needs its CLK moved from the tie net to the nearest leaf net of the clock tree, and the hold time of its paths checked at ff, because the tree was built without it.
