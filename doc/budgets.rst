Slice budgets and outline
=========================

The four macropixel slices are hardened and timed on their own, so every slice port carries a
budget that the top level must honour. A budget is an input or output delay counted from the
mean clock arrival at the slice's registers (``at_mean_arrival clk``). Both levels run one
clock, ``clk``, at 13.333 ns in the functional mode and at 40 ns in the shift mode. How each
mode treats ``scan_en`` is in the plan, section "Levels".

The slice is built against the plan's budgets and signed off against budgets measured on the
routed top. The plan's budgets stay in ``constraints/macropixel_slice.sdc``, which the slice's
synthesis stage reads. The measured ones are written to
``constraints/macropixel_slice.budgets.sdc``, which only the sign-off modes source after the
main file, so new figures from the top never force a slice rebuild.

Plan budgets
------------

Each slice array pin lies directly below its top pin, about 43 um away, behind one buffer of
the top's port strip. The budget allows 0.6 ns for that buffer and wire at ss_100C_1v60, so the slice
budget is the top budget plus 0.6 ns.

The control, response and update pins on the south edge meet top registers in the channels
and rows below the slices. Each side of such a path gets 40% of the period, which leaves 20%
for the top's wire between its register and the slice pin. The budget scales with the period,
so the shift mode gets 16 ns.

The scan pins are wired from the top's west edge to each slice without a register. The
farthest pin (``u_slice3``) is about 3.3 mm of Manhattan wire away, and the budget allows 1.5 ns for
that wire and its repeaters.

=======================================  =========  ==========  ===========  ============
Slice ports                              Direction  Top budget  Allowance    Slice budget
=======================================  =========  ==========  ===========  ============
``pix_win_*``                            in         4.7 ns      0.6 ns       5.3 ns
``pix_enable*``, ``pix_arm*``            out        4.7 ns      0.6 ns       5.3 ns
``rst_n``, ``ctl_*``                     in         none        20% of T     0.4 T (5.33 ns)
``rsp_*``, ``upd_*``                     out        none        20% of T     0.4 T (5.33 ns)
``scan_en``, ``scan_in*``                in         5.0 ns      1.5 ns       6.5 ns
``scan_out*``                            out        5.0 ns      1.5 ns       6.5 ns
=======================================  =========  ==========  ===========  ============

The plan's minimum delays are 0 at both levels. They assume that the top's registers and the
slices' registers are clocked together, which the routed top does not keep.

Sign-off budgets
----------------

``make budgets`` measures each slice port on both levels' sign-off netlists and per-corner
parasitics, in OpenSTA sessions for each mode and corner:

- the slice alone, with every port delay set to 0 against its usual reference register;
- the whole design, with the four slice copies in place.

Both sessions read the slack at the pins inside the slice that carry the port (the loads of
an input, the driver of an output), which are the pins that ``make flat-timing`` compares.
A slack moves one for one with the port's delay, so the difference is the port's boundary,
the delay at which the slice alone times the port exactly as the whole design does. For setup
it is the slack alone less the flat slack, and for hold the flat slack less the slack alone.
The worst of the four copies and the two modes counts.

A group's budget is its worst boundary with a margin, rounded outward to 10 ps:

==========  =========================  ==========
Limit       Measured at                Margin
==========  =========================  ==========
Maximum     ss_100C_1v60               +0.10 ns
Minimum     each corner on its own     -0.05 ns
==========  =========================  ==========

The slice alone then has at least the margin less slack than the whole design at every port,
and the flat check finds no overrun. The maximum from ss_100C_1v60 serves every corner, which
only makes setup at the faster corners harder for the slice. The minimum is measured at each
corner, because the skew between the top's registers and the slices' registers scales with
the insertion delay. In run T13 at ss_100C_1v60, the registers of ``u_slice0`` and ``u_slice3``
were clocked 0.77 and 0.86 ns after the top's own, and at ff_n40C_1v95 0.28 and 0.30 ns after. The
slice's own hold slack behind its input delay cells shrinks at ff_n40C_1v95 too, so one
minimum for every corner would either ask more hold than the slice has at ff_n40C_1v95 or
fall short of the flat figure at ss_100C_1v60. Flat timing judges ss_100C_1v60 and
ff_n40C_1v95. The tt_025C_1v80 minimum is measured in the same way, because the slice also
signs off at that corner.

A minimum is never above 0. A positive minimum would take credit for the hold delay cells and
long wires that the top puts in front of the slice pins, which a placed top or a new build of
the top need not have. A maximum is at least 10 ps, because sign-off wants it above 0.

Where the slice alone cannot meet its group's budget at a port, that port gets a budget from
its own figures. Where even that is out of reach, ``make budgets`` names the ports and fails,
and writes nothing. Such a port is then a matter for the top, since the slice layout is not
rebuilt for a budget.

``make budgets`` writes the budgets SDC and the port budgets section of the slice's sign-off
configuration. In the configuration, each ``input_ns`` or ``output_ns`` gives the largest of
the corner minimums and the maximum. Sign-off requires the SDC's minimum to be at most the
first and its maximum at least the second, at every corner. The SDC picks the corner's minimum
by the name of the one cell library that the session has loaded.

Budgets from ``make budgets`` on run T16 with the slice of S5, in ns:

===============================  =========  ========  ========  ======  ======  ======  ======
Slice ports                      Direction  Plan max  Boundary  Max     Min ss  Min ff  Min tt
===============================  =========  ========  ========  ======  ======  ======  ======
``pix_win_*``                    in         5.3       5.33      5.43    -0.22   -0.13   -0.17
``pix_enable*``, ``pix_arm*``    out        5.3       6.23      6.34    0       0       0
``rst_n``, ``ctl_*``             in         0.4 T     2.08      2.18    0       0       0
``rsp_*``, ``upd_*``             out        0.4 T     3.17      3.28    0       -0.09   -0.11
``scan_en``, ``scan_in*``        in         6.5       10.23     10.34   -0.06   -0.06   -0.05
``scan_out*``                    out        6.5       9.43      9.54    0       0       0
===============================  =========  ========  ========  ======  ======  ======  ======

The boundary column is the worst setup boundary at ss_100C_1v60. With T16's tree the slices' registers are clocked 0.15 ns after the top's mean at ss (level checks), so the array minimums are small; with T13's they were 0.52 to 1.01 ns late, which gave minimums of -0.69 ns (``pix_win_*``, ss) and an entry of its own for ``pix_win_valid[4]``. The scan inputs take up to 10.3 ns, because the repeaters every 600 um add their delay to the wire; the slice alone keeps 0.26 ns of setup there (run S7). The control budgets are the same in both modes, because the top's paths to the slice pins do not scale with the period.

After a new sign-off run of either level, ``make budgets`` writes the budgets again, and the
slice's timing is signed off again (``signoff run signoff/macropixel_slice.toml --only
timing``) before ``make flat-timing``.

Budgets of the late change
--------------------------

The changed slice sits in the same top, but its own input and output paths and its clock tree
differ from the frozen slice's, so its boundary differs too. Timed against the frozen budgets,
the late change's flat timing found 247 figures per mode at ss_100C_1v60 worse flat than
alone (``pix_win_*`` hold by at most 0.013 ns, ``upd_bin[11]`` setup by 0.149 ns; runs E5 and
TE2). ``make budgets-eco`` derives the changed slice's budgets in the same way from the late
change's own sign-off runs of both levels, into ``constraints/macropixel_slice_eco.budgets.sdc``
and the port budgets of ``signoff/macropixel_slice_eco.toml``. The changed slice's mode SDCs
(``constraints/macropixel_slice_eco.func.sdc`` and ``.shift.sdc``) source that file in place
of the frozen slice's, and flat timing and the hand-off timing of the late change read them.

The slice ECO's first three repair rounds ran against the frozen slice's budgets. Its fourth
round repairs against the first derivation, on runs E5 and TE2, which is kept as written in
``constraints/macropixel_slice_eco.repair_budgets.sdc``, so that a new derivation for sign-off
does not force that round again. The sign-off budgets were then derived again on the frozen
top of run T22 with the changed slice of run E6 (run TE3), where the first derivation left 3
figures per mode at ss over budget (``u_slice3`` scan pins, setup, at most 0.053 ns).

Budgets from ``make budgets-eco`` on runs E6 and TE3, in ns:

===============================  =========  ========  ======  ======  ======  ======
Slice ports                      Direction  Boundary  Max     Min ss  Min ff  Min tt
===============================  =========  ========  ======  ======  ======  ======
``pix_win_*``                    in         5.28      5.38    -0.24   -0.13   -0.18
``pix_enable*``, ``pix_arm*``    out        6.27      6.38    0       0       0
``rst_n``, ``ctl_*``             in         1.82      1.93    0       0       0
``rsp_*``, ``upd_*``             out        3.14      3.25    0       0       0
``scan_en``, ``scan_in*``        in         9.39      9.50    -0.10   -0.08   -0.09
``scan_out*``                    out        9.52      9.62    0       0       0
``scan_out[0]``                  out        8.85      8.95    0       0       0
===============================  =========  ========  ======  ======  ======  ======

``scan_out[0]`` has a budget of its own, because the slice alone cannot meet its group's
maximum there: against 9.62 ns it would keep -0.11 ns of setup (run E6). With
these budgets, E6 alone keeps at least 0.56 ns of setup and 0.21 ns of hold at every port
group. Against the first derivation, the array inputs ask 0.05 ns less hold at ss.

Drivers, loads and limits
-------------------------

=============================  ====================  =====================
Ports                          Slice                 Top
=============================  ====================  =====================
``clk``                        clkbuf_8              clkbuf_8
Array inputs                   buf_2                 buf_2
Other inputs                   buf_4                 buf_4
Array, control outputs         20 fF                 20 fF (array)
Stream, command, scan outputs  30 fF (scan)          30 fF
Maximum transition             1.0 ns                0.5 ns
Maximum fanout                 20                    20
=============================  ====================  =====================

The top's tighter transition limit is the one that holds the SRAM address and mask pins,
because their Liberty limit of 0.04 ns is below any cell's slew and is removed from the flow's
copy of the view. Both levels take 0.4 ns of setup and 0.05 ns of hold uncertainty, and 5%
early and late derates on cell and net delays. The SRAM has a typical view only, so its cell
delays get 10% each way.

Slice outline
-------------

The outline is sized from the synthesized netlist after the scan swap, at 50% utilization of
the core and an aspect of about 1.6:1. The core is rounded to whole sites (0.46 um) and rows
(2.72 um), and the die adds a margin of 4.6 um at the sides and 5.44 um at the top and bottom.
Of the row counts near the ideal height, each takes the sites that hold the target area, and
the one whose die comes nearest 1.6:1 is kept. ``make slice-outline`` prints these steps.

==================================  ==========================
Step                                Value
==================================  ==========================
Cell area after the scan swap       164,876 um2
Core area at 50%                    329,752 um2
Core at 1.6:1                       726.4 x 454.0 um
Core on the grid                    1588 sites x 166 rows
Core                                730.48 x 451.52 um (50.0%)
Die                                 739.68 x 462.40 um (1.60:1)
==================================  ==========================

Four slices with three channels of 20.24 um span 3019.44 um. With a west margin of 40.48 um,
240.08 um are left east of ``u_slice3``, and the 54 command and stream pins take 3222 to 3290 um
of the north edge there. The top die is 3300 x 1520 um (2.2:1). The slices' north edges lie
43.04 um below the die's, which is the buffer strip that the array allowance above covers.

Timing views
------------

The top reads each slice through an abstract LEF and Liberty views at ss_100C_1v60,
ff_n40C_1v95 and tt_025C_1v80, which ``make slice-views`` writes. Until the slice is routed
they come from the clock tree database with placement parasitics (``ABSTRACT_SOURCE=4_cts``),
and afterwards from the routed database with parasitics extracted by the kit's rules (maximum
at ss, minimum at ff, nominal at tt).

- Each corner is written in an OpenROAD session of its own. With several corners loaded, every
  view takes the slow corner's clock-to-output, which hides hold misses at the top.
- The SDC is read with ``timing_model`` set, which leaves out the ports' driving cells.
  ``write_timing_model`` would otherwise count them into every arc, and the top's own buffers
  and clock tree drive these pins.
- The views keep the slice's 5% derates and its clock insertion delay, so the top's derate on
  the slice instances comes on top of them.
- Every input pin of the abstract carries an antenna gate area of 0.06 um2. OpenROAD's abstract
  has no antenna values, and the top's antenna repair would not see a gate behind the pin.
