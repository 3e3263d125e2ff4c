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
