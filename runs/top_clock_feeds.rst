Top clock feeds round the SRAMs, runs T21 and T22
=================================================

The frozen top's electrical check was open on run T18 (and its rebuild T20) with 34 slew pins at ss, worst
0.642 ns against the SDC's 0.5 ns: the inputs and antenna diodes of three clock nets that feed an upper band from
the middle channel round an SRAM, and one data input. Three attempts had not closed them (T16, T17, T18; T19 was
stopped). T21 and T22 go after the cause that the databases of T20 show.

Cause
-----

The clock feeds of T20 were read at each stage, in its databases:

- At global routing (``5_1_grt.odb``), the guides of ``clock_column3``'s net ran 959 um on met3 and 545 um on met4,
  with about 20 um on each lower layer for pin access. ``set_routing_layers -clock met3-met5`` was in effect.
- In the routed database (``6_final.odb``), the feed from bank 6's gate driver to ``clock_delay39`` ran 444 um on
  met1, 417 um on met2, 605 um on met3 and 91 um on met4, and ``clock_column3_net`` 344 um of met2 at x = 3,031 to
  3,034 um, beside the north SRAM of bank 6 (x 2,348 to 3,031 um).
- The bank drivers (``u_bank<n>_u_clock_gate_u_cell_drive``, ``clkbuf_16``) and the fork of ``clock_column3`` were
  put in by the route stage (``flow/top/route_eco.tcl``), on slews read after detailed routing: all eight gates
  (0.92 to 1.23 ns) and ``clock_column3`` (0.495 ns). The nets that they drive were then routed by the route
  stage's incremental global route and the detailed router, and came out on met1 and met2.

So the feeds were fine where the whole global route placed them, and went onto the thin layers where the route
stage routed them again. The drivers themselves are a structural need, not a tuning: every bank gate drives band
roots on both sides of an SRAM row.

Run T21: drivers before the tree
--------------------------------

``flow/top/pre_cts.tcl`` now puts in, before the tree builder runs:

- a ``clkbuf_16`` beside each bank's clock gate (``clock_bank<n>_drive``), which drives the roots of the gate's
  bands;
- for each column, a copy of the column root beside it (``clock_column<n>_upper_feed``), which drives the upper
  band's root alone.

The balancing in ``post_cts.tcl`` then sees them. T21 was built by ``make top-finish NUM_CORES=7`` from the clock
tree stage on T20's placement (about 60 minutes).

=================================================  ==============  ==============
Figure                                             T20             T21
=================================================  ==============  ==============
Register mean clock arrival at ss, after the tree  5.639 ns        5.392 ns
Port registers, furthest from the mean             0.209 ns        0.132 ns
Delay cells put in by the balancing                52              40
Worst setup after the tree, flow's own timing      -0.32 ns        -0.28 ns
Global route overflow                              0               0
Slew misses after detailed routing (route stage)   180             217
Bank gates buffered by the route stage             8               0
Trunk forks by the route stage                     1               1
=================================================  ==============  ==============

At global routing the eight bank drivers' nets ran 300 to 800 um on met3 and 430 to 550 um on met4; two of them
(banks 2 and the upper feed of column 3) still had 190 to 370 um of met1 guides.

The route stage ended its second round with 9 slew misses and 1 antenna miss. Sign-off's electrical and antenna
checks on T21 (each ``--only`` into a folder of its own, not recorded)::

    slew/func/ss_100C_1v60: 9 pins over; worst rebuffer12925/A 0.5121 ns (at most 0.5), u_slice3/scan_en 0.5112 ns
    nets: 1 nets break an antenna rule: net14058 on met5 at u_slice2/scan_in[3] (ratio 15252.80, at most 11676.32)

No clock pin is over the limit any more. The 9 pins are three data nets:

- ``net14699``, a scan-enable branch from a ``buf_16`` in the middle channel at x = 2,383 um to ``u_slice3/scan_en``
  and ``rebuffer12925`` in the upper band, round bank 6's north SRAM, 253 fF of wire (6 of the pins are its
  antenna diodes);
- ``net12867``, from a ``clkbuf_8`` in the upper band to ``place10485`` in the middle channel at x = 2,482 um, also
  round that SRAM, 162 fF;
- the slews of these nets after the first round were 0.4995, 0.4979 and 0.5022 ns, and the second round, which
  routes again every net at a port or a macro pin (3,580 nets), moved them to 0.511, 0.510 and 0.502 ns.

The antenna net is the last segment of a slice scan wire, from its last ``buf_4`` repeater to the slice pin, run
on met5 in the band under the slices. Each of the route stage's three antenna calls added diodes at one iteration
a call and left it over the limit.

Run T22: the route stage's margins
----------------------------------

T22 changes only the route stage, from T21's detailed routing:

- the repair aims 20% under the limits (10% before), since every round routes the nets at ports and macro pins
  again;
- antenna repair runs with ``-iterations 5 -ratio_margin 30``, as the global route stage does;
- up to three rounds, ending once no slew, capacitance or antenna miss is left.

The route stage then gave (its own extraction, ss)::

    route_eco: after detailed routing 217 slew, 0 capacitance and 0 antenna misses
    route_eco: clock_bank4_drive drives 2 trunk buffers at 0.467 ns, split
    route_eco: round 1 added 36 cells, 166 nets changed, 3727 nets to route again
    route_eco: after round 1 0 slew, 0 capacitance and 0 antenna misses

One round was enough. The route stage took about 25 minutes at 7 threads and the finishing 3.

Sign-off of T22
~~~~~~~~~~~~~~~

``signoff run signoff/tdc_readout.toml --only electrical,antenna`` (its own folder) passed both checks and failed on
the pending row of T18, under which nothing failed any more; the row was removed. The whole run,
``signoff run signoff/tdc_readout.toml -j 8 --record`` (excerpt in ``tdc_readout_signoff.txt``, figures in
``signoff.csv``), gave::

    SIGNOFF PASS tdc_readout: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================  =================  =================
Figure                     T18                T22
=========================  =================  =================
Setup, ss                  +1.227 ns          +1.109 ns
Hold, ff                   +0.067 ns          +0.096 ns
Port skew                  0.336 ns           0.366 ns
Clock slew, tt             130.6 ps           122.2 ps
Clock latency, ss          5.35 ns            5.20 ns
Slew misses at ss          34                 0
Antenna nets               0                  0
DRC, LVS                   clean              clean
Power                      125.2 mW           125.2 mW
Static IR drop             0.71% (12.9 mV)    0.71% (12.9 mV)
Utilization                78.2%              78.2%
=========================  =================  =================

The project's own checks on T22 with the frozen slice (``make own-checks``): four-state reset on RTL, netlist and
layout, scan shift through 24 top chains and 4 slice chains (891 cycles at 40 ns), flat timing (+1.165 ns setup
at ss, +0.096 ns hold at ff, 0 slice port budget overruns in either mode at either corner), IR of both levels
added (VGND 12.90 + 0.12 mV = 13.02 mV, 0.72%) and the level checks (top insertion 5.198 to 5.620 ns at ss, a
spread of 0.422 ns; the slices' registers +0.043 to +0.053 ns from the top's mean) all pass.

Against the clock aims for the top: every clock buffer input is within 0.5 ns at ss (electrical passes), the top's
own registers spread over 0.422 ns (aim under 0.5), the slices' registers sit within 0.053 ns of the top's mean
(aim 0.3), and the latency fell from 5.35 to 5.20 ns. That is still 0.16 ns above the 5.04 ns of the stock tree
in T13, the aim's reference, because the top's registers are clocked with the slices' registers, 2.29 ns below
slice pins that are themselves about 3 ns from the clock pin (``top_clock.rst``). Port skew is 0.366 ns, 0.016 ns over the aim of 0.35 ns
and within the limit of 0.5 ns; the port registers were 0.132 ns from the mean after the tree, and routing, hold
buffers and the slice pins' wires add the rest.
