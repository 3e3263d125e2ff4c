Rebuild of the frozen design, runs S8 and T20
=============================================

The machine that held the build folder was replaced, and every database with it. Both frozen levels were built
again from the committed files, from an empty build folder, by ``make slice-finish NUM_CORES=12``,
``make slice-views ABSTRACT_SOURCE=6_final`` and ``make top-finish NUM_CORES=7``:

- The slice (run S8) took 20 minutes from synthesis to GDS. Its whole sign-off run
  (``signoff run signoff/macropixel_slice.toml -j 2``) gave SIGNOFF PASS with every recorded figure equal to
  S7's (setup +0.25661 ns, hold +0.055736 ns, wire length 610,763 um), and its record check passed against
  ``runs/signoff.csv``.
- The top (run T20) took 90 minutes to GDS. Its route stage logged the same repair counts as T18 (80 slew
  misses after the first round; 9 slew violations, 3 cells resized, 4 buffers and 3,580 nets rerouted in the
  second). Its whole sign-off run (``signoff run signoff/tdc_readout.toml -j 6``, 18 minutes) gave SIGNOFF OPEN
  with 30 checks passed and electrical open on its pending row, every figure equal to T18's (setup +1.227 ns,
  hold +0.067089 ns, wire length 1,454,659 um, power 125.18 mW), and its record check passed.

So the recorded figures of S7 and T18 stand for the databases that ``make`` builds, at these thread counts. The
excerpts ``macropixel_slice_signoff.txt`` and ``tdc_readout_signoff.txt`` are from these two runs.

The project's own checks
------------------------

``make own-checks NUM_CORES=4`` on T20 and S8, after both sign-off runs, passed every check:

==================  ===========================================================================================
Check               Result
==================  ===========================================================================================
four-state reset    PASS on the RTL, the synthesized netlist and the routed layout's netlist
scan shift          PASS: 4 slice chains and 24 top chains, 891 shift cycles at 40 ns each
flat timing         PASS: func setup +1.264 ns at ss, hold +0.067 ns at ff (+0.384 ns at ss); shift setup
                    +18.493 ns at ss; 0 slice port budget overruns at either corner in either mode
IR sum              PASS: VPWR 12.60 + 0.11 = 12.71 mV (0.71%), VGND 12.90 + 0.12 = 13.02 mV (0.72%),
                    against 45.0 mV
level checks        PASS: top insertion delay 5.274 to 5.861 ns at ss (mean 5.549 ns, spread 0.587 ns);
                    slice 2.194 to 2.387 ns; the slices' registers +0.148 to +0.156 ns from the top's mean;
                    1,088 slice pins below their top pins
==================  ===========================================================================================
