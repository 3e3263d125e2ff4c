Top clock feeds round the SRAMs, runs T21 and T22
=================================================

The frozen top's electrical check was open on run T18 (and its rebuild T20) with 34 slew pins at ss, worst
0.642 ns against the SDC's 0.5 ns: the inputs and antenna diodes of three clock nets that feed an upper band from
the middle channel round an SRAM, and one data input. Three attempts had not closed them (T16, T17, T18; T19 was
stopped). T21 and T22 go after the cause that the databases of T20 show.

Cause
-----

We read the clock feeds of T20 at each stage, in its databases:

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
