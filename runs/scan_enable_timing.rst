Scan enable in the shift mode
=============================

Both levels' common constraints applied ``set_case_analysis $scan_enable [get_ports scan_en]``, and the functional and shift mode files set ``scan_enable`` to 0 and 1. A timer propagates a case-analysis constant instead of timing from it, so in both sign-off modes no path that starts at ``scan_en`` was timed, at either level or corner. The port's input budget constrained nothing, and ``check_setup`` did not report the pin, because it carries a constant. The scan-enable trees (the top's 5 trunks, 44 branches and 348 leaves, and each slice's buffers) had no setup or hold figure on any signed-off database, including the hand edits made after the flow.

The shift mode now leaves ``scan_en`` free, so that its paths to every scan flop's and clock gate's SCE pin and to each slice's ``scan_en`` pin are timed at 40 ns, setup at ss and hold at ff, together with the shift and functional paths. The functional mode still holds it at 0. ``make scan-enable-paths`` (``scripts/scan_enable_paths.py``) reads the shift mode's sign-off report of each level and fails unless every such pin has a path from ``scan_en``. It runs in every configuration's own checks, and ``make scan-enable-paths-bug`` shows it failing on the functional mode's report.

Frozen slice
------------

Run S7 was signed off again at 06b4960 with the record renewed (``make signoff-frozen SIGNOFF_RECORD=--record``), and the sign-off gave ``SIGNOFF PASS macropixel_slice: 28 passed``. Before the record was renewed, the same run failed only its record check, on the count of timed endpoints:

::

    FAIL  record       16 of 17 items passed, 0 s
            fail timed_endpoints: 13328, recorded as 10782 (within 216)

The timing check alone, run on the same database with the constraints of 59824ae, gave the figures of the earlier sign-off, and the new check fails on it:

::

    scan_enable_paths: FAIL pre_mend_slice shift ss_100C_1v60: 2546 of 2546 scan-enable pins have no setup path

On the new sign-off it passes:

::

    scan_enable_paths: macropixel_slice shift ss_100C_1v60 setup: 2546 pins timed from scan_en, worst +24.021 ns at g_macropixel[5].u_macropixel/u_clock_gate/u_cell/SCE
    scan_enable_paths: macropixel_slice shift ff_n40C_1v95 hold: 2546 pins timed from scan_en, worst +0.208 ns at g_macropixel[1].u_macropixel/win_count[27]$_SDFFE_PP0P_/SCE

=================================  ===================  ===================
Figure (S7)                        Constraints before   Constraints now
=================================  ===================  ===================
Timed endpoints                    10,782               13,328
Pins timed from ``scan_en``        0                    2,546
Shift mode setup, ss               +26.924 ns           +24.021 ns
Shift mode hold, ff                +0.056 ns            +0.056 ns
Functional setup, ss               +0.257 ns            +0.257 ns
Functional hold, ff                +0.056 ns            +0.056 ns
=================================  ===================  ===================

The worst shift-mode setup path is now the one from ``scan_en`` to a macropixel's clock gate. The worst hold in the shift mode is still a functional path, and the worst hold from ``scan_en`` is +0.208 ns.

Frozen top
----------

Run T22 was rebuilt from the same commit and signed off with the record renewed: ``SIGNOFF PASS tdc_readout: 30 passed``, with every figure but the count of timed endpoints equal to the recorded one. The own checks passed, the new one included (its first version stopped on the top report's ``macro_pin`` rows, which commit 2441d83 reads). The timing check alone on the constraints of 59824ae again timed nothing from ``scan_en``:

::

    scan_enable_paths: FAIL pre_mend_top shift ss_100C_1v60: 3240 of 3240 scan-enable pins have no setup path
    scan_enable_paths: tdc_readout shift ss_100C_1v60 setup: 3240 pins timed from scan_en, worst +26.389 ns at u_slice3/scan_en
    scan_enable_paths: tdc_readout shift ff_n40C_1v95 hold: 3240 pins timed from scan_en, worst +0.499 ns at u_bank0/input_address[8]$_DFF_P_/SCE

=================================  ===================  ===================
Figure (T22)                       Constraints before   Constraints now
=================================  ===================  ===================
Timed endpoints                    17,698               20,938
Pins timed from ``scan_en``        0                    3,240
Shift mode setup, ss               +18.517 ns           +18.517 ns
Shift mode hold, ff                +0.096 ns            +0.096 ns
Functional setup, ss               +1.109 ns            +1.109 ns
Functional hold, ff                +0.096 ns            +0.096 ns
=================================  ===================  ===================

The 3,240 pins are the top's scan flops and clock gates and the four slices' ``scan_en`` pins, which the slice's timing view constrains with the setup and hold of its own scan-enable tree. The worst paths of the shift mode are still other paths.

Other configurations
--------------------

The late change, the spare base, the metal-only change and the base-layer change were rebuilt from an empty build folder by ``make signoff NUM_CORES=7 ECO_CORES=8`` at 06b4960, whose flow scripts build these configurations as HEAD does. The rebuild was stopped once by the end of a working session, in the late change's fourth slice repair round, and continued in the same checkout with ``make signoff-slice-branch NUM_CORES=8`` and ``make signoff-late SIGNOFF_RECORD=--record NUM_CORES=7 ECO_CORES=8``. Every configuration was signed off again with the record renewed:

::

    SIGNOFF PASS macropixel_slice_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS tdc_readout_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS macropixel_slice_spare: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS tdc_readout_spare: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF OPEN macropixel_slice_metal (not signed off): 28 passed; open: electrical; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF OPEN tdc_readout_metal (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
    SIGNOFF PASS macropixel_slice_respin: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS tdc_readout_respin: 31 passed; not applicable: rebuilt, faults, record

The two OPEN verdicts are the listed rows of the metal-only change (the slew miss on 12 pins of 3 nets, and the top's level check that reads the slice's verdict). Of the recorded figures only ``timed_endpoints`` moved, from 10,802 to 13,353 (E6, SP1), from 10,818 to 13,369 (M8, R1) and from 17,698 to 20,938 at every top. Setup, hold, power and every other recorded figure came out equal to the record. The own checks of the four variants passed, the new one included:

==============  ======================  ===========================  ==========================
Configuration   Pins from ``scan_en``   Worst setup from it, ss      Worst hold from it, ff
==============  ======================  ===========================  ==========================
E6              2,551                   +23.987 ns                   +0.120 ns
TE3             3,240                   +25.756 ns                   +0.499 ns
SP1             2,551                   +23.980 ns                   +0.118 ns
TSP1            3,240                   +25.752 ns                   +0.499 ns
M8              2,551                   +23.924 ns                   +0.119 ns
TM3             3,240                   +25.701 ns                   +0.499 ns
R1              2,551                   +23.926 ns                   +0.119 ns
TR1             3,240                   +25.701 ns                   +0.499 ns
==============  ======================  ===========================  ==========================

In every slice the worst setup from ``scan_en`` is at a macropixel's clock gate and the worst hold at a win counter flop's SCE pin (``g_macropixel[1].u_macropixel/win_count[27]``). At the top it is the path to ``u_slice3/scan_en`` for setup and to ``u_bank0/input_address[8]`` for hold. The slices' hold figure fell from +0.208 ns (S7) to about +0.12 ns with the late change's repair rounds, which moved cells on that leaf. The hand edits of the later changes (the overflow flags' scan multiplexers, the spare tie reroutes and the base-layer buffers) left it within 0.002 ns. No path from ``scan_en`` misses at any configuration, so no ECO was made.

The delivered release then passed the release bars again on the new record, each run at 4 threads in its own output folder:

::

    SIGNOFF PASS macropixel_slice_respin: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS tdc_readout_respin: 32 passed; not applicable: rebuilt, faults

The scan-enable paths of the delivered release were timed last, because the rebuild makes the late change, the spare base and the metal-only change first, and the base-layer change is built on them.
