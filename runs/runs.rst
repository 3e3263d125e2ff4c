Runs
====

Every run that decided something, in order. Slack is at ss_100C_1v60 with 0.4 ns setup uncertainty and 5% derates, in the functional mode unless noted. Placement figures use placement parasitics and ideal clocks. Hold is at ff_n40C_1v95. "Util" is the cells, taps and macros over the core. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 8 8 8 9 7 14 30

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - S1
     - slice
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 28,739 cells, 170,650 um2
     - ``slice_synthesis.rst``, 10-bit counters, ``-noabc``
   * - S2
     - slice
     - clock tree
     - +3.41
     - 0
     - +0.15
     - 2.9% of tiles (placement estimate)
     - ``-``
     - 30,095 cells, 54.4%
     - ``slice_synthesis.rst``
   * - S3
     - slice
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 21,743 cells, 159,833 um2
     - ``slice_synthesis.rst``, trial with ABC and the kit's adders
   * - S4
     - slice
     - GDS
     - +1.24
     - 0
     - +0.14
     - 0
     - 0
     - 20,851 synthesized, 56.8%
     - ``slice_first_signoff.rst``, 8-bit counters
   * - T1
     - top
     - global placement
     - +2.15
     - 0
     - ``-``
     - about 15,900
     - ``-``
     - 17,441 cells, 178,310 um2
     - ``top_placement.rst``, stand-in slice view
   * - T2
     - top
     - global placement
     - +0.05
     - 0
     - ``-``
     - 35,819
     - ``-``
     - 17,362 cells
     - ``top_placement.rst``, north row blocked
   * - T3
     - top
     - global placement
     - +1.95
     - 0
     - ``-``
     - 1,352
     - ``-``
     - 17,520 cells
     - ``top_placement.rst``
   * - T4
     - top
     - detailed placement
     - +2.30
     - 0
     - ``-``
     - 0
     - ``-``
     - 17,541 cells
     - ``top_placement.rst``
   * - T5
     - top
     - detailed placement
     - +2.08
     - 0
     - ``-``
     - 0
     - ``-``
     - 17,551 cells
     - ``top_placement.rst``
   * - T6
     - top
     - clock tree
     - +0.01
     - 0
     - +0.15
     - 0
     - ``-``
     - 17,534 cells, 181,056 um2
     - ``top_placement.rst``, real slice views
   * - T10
     - top
     - GDS, sign-off of timing, layout and logic
     - +0.55
     - 0
     - +0.043
     - 0
     - 373 (met3 minimum area)
     - 21,143 cells, 78.0%
     - ``top_closure.rst``
   * - T13
     - top
     - GDS, whole sign-off run
     - +0.66
     - 0
     - +0.094
     - 0
     - 0 (router)
     - 21,313 cells, 78.1%
     - ``top_closure.rst``, ``tdc_readout_signoff.txt``, ``signoff.csv``
   * - F0
     - top RTL
     - mutants
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 25 of 30 caught
     - ``mutants.rst``
   * - S5
     - slice
     - GDS, sign-off
     - +1.30
     - 0
     - +0.14
     - 0
     - 0
     - 20,851 synthesized, 57.0%
     - ``slice_first_signoff.rst``, branch sinks moved to leaves; SIGNOFF PASS, ``macropixel_slice_signoff.txt``
   * - T7
     - top
     - global route
     - ``-``
     - ``-``
     - ``-``
     - 985 (stopped)
     - ``-``
     - ``-``
     - ``top_global_route.rst``
   * - T8
     - top
     - global route
     - +0.03
     - 0
     - +0.15
     - 0
     - ``-``
     - ``-``
     - ``top_global_route.rst``, met2 and met4 not derated
   * - T9
     - top
     - GDS, sign-off by group
     - +1.67
     - 0
     - +0.003
     - 0
     - 0 (router)
     - 20,816 cells, 77.9%
     - ``top_first_signoff.rst``, ``tdc_readout_signoff.txt``
   * - T14
     - top
     - detailed route, repair stage stopped
     - -0.49 (``scan_en`` at 13.3 ns only)
     - -0.92
     - +0.15
     - 0
     - 0 (router)
     - ``-``
     - ``top_clock.rst``, built clock tree; 349 slew misses after routing
   * - T15
     - top
     - detailed route, repair stage stopped
     - ``-``
     - ``-``
     - +0.15
     - 0
     - 0 (router)
     - ``-``
     - ``top_clock.rst``, leaves split and centred; 536 slew misses after routing
   * - T16
     - top
     - GDS, whole sign-off run
     - +0.44
     - 0
     - +0.025
     - 0
     - 0
     - 78.2%
     - ``top_clock.rst``, one root per SRAM-separated band; SIGNOFF FAIL on electrical only, ``tdc_readout_signoff.txt``, ``signoff.csv`` (now replaced by T18)
   * - T17
     - top
     - GDS, repair stage with one round
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 4 (met5 shorts, probe cell)
     - ``-``
     - ``top_repair.rst``, estimates under the extraction, clock layers met3 to met5; not signed off
   * - T18
     - top
     - GDS, whole sign-off run
     - +1.23
     - 0
     - +0.067
     - 0
     - 0
     - 78.2%
     - ``top_repair.rst``, two repair rounds with the platform's dont-use list; SIGNOFF OPEN on clock-feed slew only, ``tdc_readout_signoff.txt``, ``signoff.csv``
   * - S6
     - slice
     - sign-off against budgets from T13
     - +1.30
     - 0
     - +0.004
     - 0
     - 0
     - layout of S5
     - ``slice_budgets.rst``; SIGNOFF PASS
   * - S7
     - slice
     - sign-off against budgets from T16
     - +0.26
     - 0
     - +0.056
     - 0
     - 0
     - layout of S5
     - ``slice_budgets.rst``; SIGNOFF PASS, ``macropixel_slice_signoff.txt``, ``signoff.csv``
   * - E1
     - slice ECO
     - GDS, whole sign-off run
     - -4.82
     - ``-``
     - ``-``
     - ``-``
     - 0 (router)
     - +4,800 and -125 cells, 64.4%
     - ``slice_eco.rst``; SIGNOFF FAIL on slack, electrical and antennas
   * - E2
     - slice ECO
     - GDS, whole sign-off run (not recorded)
     - +0.22
     - 0
     - +0.119
     - ``-``
     - 0 (router)
     - ``-``
     - ``slice_eco.rst``; one repair round at a 10% margin; FAIL on electrical (97 slew pins), one antenna net and the port entries of the configuration
   * - E3
     - slice ECO
     - GDS, whole sign-off run (not recorded)
     - +0.22
     - 0
     - +0.118
     - ``-``
     - 0 (router)
     - ``-``
     - ``slice_eco.rst``; a second round on E2; FAIL on electrical only (43 slew pins, worst 1.112 ns against 1 ns)
   * - E4
     - slice ECO
     - detailed route of a third round, lost
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``slice_eco.rst``; a third round at a 25% margin on E3 (418 slew violations found, 407 cells resized); the machine was shut down during its detailed route, and every database with it
   * - S8
     - slice
     - GDS, whole sign-off run
     - +0.26
     - 0
     - +0.056
     - 0
     - 0
     - as S7
     - ``rebuild.rst``; S5's layout and S7's sign-off rebuilt from an empty build folder, every figure equal; SIGNOFF PASS
   * - T20
     - top
     - GDS, whole sign-off run
     - +1.23
     - 0
     - +0.067
     - 0
     - 0
     - 78.2%
     - ``rebuild.rst``; T18 rebuilt from an empty build folder, every figure equal; SIGNOFF OPEN on clock-feed slew only, ``tdc_readout_signoff.txt``
   * - E5
     - slice ECO
     - GDS, whole sign-off run
     - +0.14
     - 0
     - +0.117
     - ``-``
     - 0
     - 65.3%
     - ``slice_eco.rst``; ``make slice-eco`` from an empty folder: three repair rounds and the edge stage; SIGNOFF OPEN on electrical only (16 slew pins, 1 capacitance pin), ``macropixel_slice_eco_signoff.txt``, ``signoff.csv``
   * - TE1
     - top ECO
     - GDS, whole sign-off run (not recorded)
     - +1.01
     - 0
     - +0.067
     - 0
     - 51 (slice edge)
     - 78.2%
     - ``top_eco.rst``; trial on E3's slice; FAIL on routing and LVS at slice 3's east edge, which gave the slice ECO its edge stage
   * - TE2
     - top ECO
     - GDS, whole sign-off run
     - +0.89
     - 0
     - +0.067
     - 0
     - 0
     - 78.2%
     - ``top_eco.rst``; T18's database on E5's slice; SIGNOFF OPEN on clock-feed slew and the slice's open verdict, ``tdc_readout_eco_signoff.txt``, ``signoff.csv``
   * - T21
     - top
     - GDS, ``--only electrical`` and ``--only antenna`` (not recorded)
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``
     - ``top_clock_feeds.rst``; bank gate drivers and upper-band feeds put in before the tree, so that the whole global route takes them; slew misses 9 pins, worst 0.512 ns (T18: 34, 0.642 ns); FAIL on 1 antenna net (``u_slice2/scan_in[3]``, met5)
   * - E6
     - slice ECO
     - GDS, whole sign-off run
     - +0.56
     - 0
     - +0.116
     - ``-``
     - 0
     - 65.5%
     - ``slice_eco.rst``; E5 with a fourth repair round after the edge stage on the late change's own budgets, margins blocked while it routes; SIGNOFF PASS (+0.03 ns on the first derivation's budgets, +0.56 ns on those from TE3), ``macropixel_slice_eco_signoff.txt``, ``signoff.csv``
   * - T22
     - top
     - GDS, whole sign-off run
     - +1.11
     - 0
     - +0.096
     - 0
     - 0
     - 78.2%
     - ``top_clock_feeds.rst``; T21's detailed routing with the route stage at a 20% margin and five antenna iterations a call; one round, no miss left; SIGNOFF PASS, ``tdc_readout_signoff.txt``, ``signoff.csv``
   * - TE3
     - top ECO
     - GDS, whole sign-off run
     - +0.51
     - 0
     - +0.096
     - 0
     - 0
     - 78.2%
     - ``top_eco.rst``; T22's database on E6's slice; SIGNOFF PASS, ``tdc_readout_eco_signoff.txt``, ``signoff.csv``
   * - C1
     - both
     - ``make signoff`` from a clean checkout of 321a435 (release 1.0), both variants, continued once after a stop
     - +1.11 (ECO +0.51)
     - 0
     - +0.096
     - 0
     - 0
     - 78.2%
     - ``clean_signoff.rst``; SIGNOFF PASS for all four configurations with the record check, every figure equal to S7, T22, E6 and TE3, final DEFs and netlists byte-equal; own checks pass; ``--record`` unchanged, ``--release`` PASS
   * - C2
     - both
     - ``make signoff`` (eight configurations) from an empty build folder through the slice branch; the rest by its targets by hand
     - as C1
     - 0
     - as C1
     - 0
     - 0
     - as C1
     - ``clean_signoff.rst``; SIGNOFF PASS for the four configurations of release 1.0 with the record check, own checks pass, ``--release`` PASS on the four; E6 routed 3 h 34 min after the start
   * - F1
     - slice, metal-only RTL
     - bench, coverage and mutants only
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``mutants.rst``; bench 15 of 15, coverage 98.01% and 98.72%, mutants 28 of 30 and 19 of 20; F2 to F5 are mutant draws with seeds 11 to 14
   * - SP1
     - slice spare base
     - GDS, whole sign-off run
     - +0.553
     - 0
     - +0.116
     - ``-``
     - 0
     - 66.9%
     - ``spare_base.rst``; 400 spares and 40 ties in 20 groups put into E6; SIGNOFF PASS after the ``[frozen]`` exception was cut to ``spare_*``, recorded
   * - TSP1
     - top spare base
     - GDS, whole sign-off run
     - +0.504
     - 0
     - +0.097
     - 0
     - 0
     - 78.3%
     - ``spare_base.rst``; 384 spares and 96 ties in 96 groups put into TE3 on SP1's views, 5 antenna diodes; SIGNOFF PASS, recorded
   * - M1
     - slice metal-only
     - GDS, whole sign-off run
     - -1.221
     - -2.786
     - +0.120
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; 64 spares, 226 nets routed again; FAIL on antenna (4 nets), slack, slew and capacitance
   * - M2
     - slice metal-only
     - GDS, whole sign-off run
     - -1.223
     - -2.822
     - +0.120
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; M1 with 4 spare inputs added as antenna load; antenna clean, slack, slew and capacitance listed as open (SIGNOFF OPEN), recorded
   * - TM1
     - top metal-only
     - GDS, whole sign-off run
     - +0.49
     - 0
     - +0.097
     - 0
     - 0
     - 78.3%
     - ``metal_change.rst``; TSP1 on M2's views; only ``levels`` fails, on the slice's verdict, listed as open
   * - M3
     - slice metal-only
     - GDS, path reports
     - -1.119
     - ``-``
     - +0.117
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; D logic chosen first, P and Q with ``a21oi`` and ``o21ai`` D gates, 86 spares, 232 nets routed again; 46 slew and 0 capacitance pins over at ss; not signed off
   * - M4
     - slice metal-only
     - GDS, path reports
     - -0.875
     - ``-``
     - +0.117
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; two-gate D paths ending in NOR and NAND, 108 spares, 260 nets; -0.292 ns before the antenna stage, whose loads lay 108 to 182 um away; 51 slew pins over; not signed off
   * - M5
     - slice metal-only
     - GDS, whole sign-off run
     - -0.339
     - -0.426
     - +0.116
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; D paths ending in NAND2 or inverter, 108 spares, 260 nets, 2 near antenna loads; antenna, equivalence, LVS and ``[frozen]`` pass; slack (2 endpoints of macropixel 1) and electrical (56 slew, 1 capacitance pin) listed as open (SIGNOFF OPEN), recorded
   * - TSP2
     - top spare base
     - GDS, whole sign-off run
     - +0.504
     - 0
     - +0.097
     - 0
     - 0
     - 78.3%
     - ``metal_change.rst``; the spare top as ``make top-metal`` rebuilt it for TM2, signed off without ``--record``: SIGNOFF PASS, 32 checks, the record check against TSP1 included
   * - TM2
     - top metal-only
     - GDS, whole sign-off run
     - +0.500
     - 0
     - +0.097
     - 0
     - 0
     - 78.3%
     - ``metal_change.rst``; the spare top, rebuilt by ``make top-metal`` with the figures of TSP1 (817 fill cells removed, 5 diodes), on M5's views; ``[frozen]`` with netlist, placement and clock tree passes; only ``levels`` fails, on the slice's verdict, listed as open; recorded
   * - M6
     - slice metal-only
     - GDS, path reports
     - +0.549
     - ``-``
     - +0.118
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; first registered-flag mapping, 112 spares; 30 slew pins over at ss, from weak inverters on long nets; its chains were cut behind the push gate (found on M7), not signed off
   * - M7
     - slice metal-only
     - GDS, path reports, scan shift
     - +0.553
     - ``-``
     - +0.116
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; bits taken one by one to the nearest term, strong inverters first, 111 spares; 10 slew pins over; the scan shift simulation failed on all 4 chains (repair buffer's scan load behind the push gate), not signed off
   * - M8
     - slice metal-only
     - GDS, whole sign-off run
     - +0.554
     - 0
     - +0.116
     - ``-``
     - 0
     - 66.9%
     - ``metal_change.rst``; M7's choice with the chain back on the registers, the slew stage (2 rebuilds from free top-row spares) and an antenna stage that routes 3 nets again and adds no load; 114 spares; only electrical fails (12 slew pins on 3 nets at ss, worst 1.148 ns), listed (SIGNOFF OPEN); recorded
   * - TM3
     - top metal-only
     - GDS, whole sign-off run
     - +0.501
     - 0
     - +0.097
     - 0
     - 0
     - 78.3%
     - ``metal_change.rst``; the spare top on M8's views and GDS (``make top-metal`` with the spare top taken as made); only ``levels`` fails, on the slice's verdict, listed as open; recorded
   * - R1
     - slice base-layer
     - GDS, whole sign-off run
     - +0.552
     - 0
     - +0.116
     - ``-``
     - 0
     - 66.9%
     - ``respin.rst``; M8's routed database with a ``buf_2`` beside the driver of each of the 3 nets over the slew limit, in place of fill, and only the changed nets routed again (63 taken by the router); 0 slew pins at ss (worst 0.950 ns); ``[frozen]`` against M8 with logic and placement kept passes (3 cells added, 0 moved); SIGNOFF PASS, 29 checks; recorded
   * - TR1
     - top base-layer
     - GDS, whole sign-off run
     - +0.501
     - 0
     - +0.097
     - 0
     - 0
     - 78.3%
     - ``respin.rst``; the spare top on R1's views and GDS (``make top-respin``); ``[frozen]`` against the spare top with ``base_layers`` kept passes (0 cells added or moved, 0 nets rerouted); the levels check reads R1's PASS; SIGNOFF PASS, 31 checks; recorded
   * - C3
     - both
     - ``make signoff`` (eight configurations) from a fresh clone of b80f1d8, one invocation
     - as C1
     - 0
     - as C1
     - 0
     - 0
     - as C1
     - ``clean_signoff.rst``; SIGNOFF PASS for the six configurations of releases 1.0 and 1.1, OPEN for M5 and TM2 as listed, every figure equal to the recorded runs; exit status 2 on M5's own flat timing; ``--release`` PASS on the six
   * - C4
     - both
     - ``make signoff`` (ten configurations) from a fresh clone of f18ca28 (release 1.3), continued once after a stop
     - as C1
     - 0
     - as C1
     - 0
     - 0
     - as C1
     - ``clean_signoff.rst``; SIGNOFF PASS for the eight configurations of releases 1.0, 1.1 and 1.3 and OPEN for M8 and TM3 as listed, all with the record check; all 150 figures equal to ``signoff.csv``, final DEFs and netlists byte-equal to the recorded runs'; own checks pass on all five variants; exit status 0; ``--release`` PASS on the eight
   * - LP0
     - top
     - reading of T22's sign-off (rebuilt from a2fd7ca)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``power_breakdown.rst``; ``make power-breakdown``: 125.22 mW, of which 33.57 mW the top's own cells (SRAM clock pins 12.28, clock network 10.40, stream buffer 2.57), 27.64 mW the slices and 64 mW the SRAMs' fixed share
   * - LP1
     - top lower-power
     - global route stage, stopped
     - -0.36 (tree)
     - -3.14 (tree)
     - ``-``
     - 0
     - ``-``
     - 13,241 synthesized cells
     - ``power_top.rst``; the six clock-gating patches and P7 on the frozen slice's views; the gated east registers 1.1 ns late set the balance target, so 108 delay cells and 850 hold buffers; stopped for the gate taps
   * - LP2
     - top lower-power
     - from LP1's placement, tree stage done, global route running
     - -0.15 (tree)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - as LP1
     - ``power_top.rst``; clock scripts of 603dd38 with gate taps: 48 delay cells, 569 hold buffers, register groups at 5.41 to 5.71 ns at ss
   * - S7, T22 again
     - slice, top
     - sign-off at 06b4960, shift mode with ``scan_en`` free
     - +0.257, +1.109
     - ``-``
     - +0.056, +0.096
     - ``-``
     - 0
     - ``-``
     - ``scan_enable_timing.rst``; SIGNOFF PASS at both levels, record renewed: timed endpoints 13,328 and 20,938 (10,782 and 17,698 before); ``scan_en`` reaches 2,546 and 3,240 pins, worst hold from it +0.208 and +0.499 ns
   * - LP3
     - top lower-power
     - tree stage
     - +1.19 (``scan_en`` at 0)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 13,669 synthesized cells
     - ``power_top.rst``; c7 and c8: 15.80 mW estimated for the top's own cells, SRAM clock pins 5.67
   * - LP3b
     - top lower-power
     - tree stage, LP3's placement
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - as LP3
     - ``power_top.rst``; ``clkbuf_4`` leaves: 15.71 mW
   * - LP3c
     - top lower-power
     - tree stage, LP3's placement
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - as LP3
     - ``power_top.rst``; ``clkbuf_8`` trunks and roots: 15.24 mW, register mean 6.53 ns
   * - LP4
     - top lower-power
     - tree stage
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``power_top.rst``; c9, 349 flops behind 26 gates: 14.13 mW; east port registers 1.13 ns from the mean
   * - LP5
     - top lower-power
     - tree stage
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``power_top.rst``; d1, both SRAM ports park with the select high (review PW-4): 15.41 mW, about 108.6 mW in all, 1.2 mW over the goal
   * - LP5d
     - top lower-power
     - tree stage, LP5's placement
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``power_top.rst``; delay cells before the leaves of a group's ungated registers where its gated ones stay late: port registers 0.34 ns from the mean (1.11 in LP5), 15.75 mW, about 109.0 mW in all
   * - D1
     - top, frozen RTL
     - RTL simulation only
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``interface_timing.rst``; longest drain 2,329 edges measured against 2,333 derived, 284-cycle turns, link latencies of the interface specification
   * - E6 to TR1 again
     - slice, top
     - rebuild and sign-off at 06b4960, shift mode with ``scan_en`` free
     - +0.552 to +0.557, +0.501 to +0.510
     - ``-``
     - +0.116, +0.096 to +0.097
     - ``-``
     - 0
     - ``-``
     - ``scan_enable_timing.rst``; SIGNOFF PASS on six, OPEN on the two listed metal-only rows, record renewed with only the timed endpoints moved; worst hold from ``scan_en`` +0.118 to +0.120 ns in the slices and +0.499 ns at the tops; own checks pass on the four variants
   * - D2
     - top, frozen RTL
     - RTL simulation only
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``interface_timing.rst``; FRAME_GUARD 8 to 255: no FRAME held at the documented spacings, holds at 2,333 from FRAME_GUARD 80, turns up to 288 cycles from 75 and 302 at 255, longest drain 2,332 edges up to FRAME_GUARD 49; latencies counted from the edge that accepts a packet's last word
