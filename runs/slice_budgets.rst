Slice port budgets from the routed top
======================================

``make flat-timing`` on run T13 with S5 met setup and hold in both modes, but failed on the slice port budgets: in each mode, 871 figures at ss_100C_1v60 and 342 at ff_n40C_1v95 had a flat slack at the slice pin worse than the slice's own slack against its budget. The budgets came from the plan, which assumed that the top's registers and the slices' registers are clocked together and that the top puts one port buffer (0.6 ns) or 1.5 ns of scan wire in front of a slice pin. The slice budgets are now measured on the routed top by ``make budgets``, and the sign-off method is in the slice budget notes (Sign-off budgets).

Where the plan's budgets were short
-----------------------------------

Overruns of the plan's budgets by port group, in the functional mode (the shift mode has the same counts):

=================  =====  ===========  ==========  ===========  ==========
Ports              Side   Figures, ss  Worst, ss   Figures, ff  Worst, ff
=================  =====  ===========  ==========  ===========  ==========
Array inputs       setup  520          1.271 ns    ``-``        ``-``
Array inputs       hold   24           0.632 ns    290          0.229 ns
Array outputs      setup  272          0.139 ns    ``-``        ``-``
Control inputs     hold   28           0.385 ns    31           0.133 ns
Control outputs    hold   ``-``        ``-``       19           0.033 ns
Scan inputs        setup  10           1.041 ns    ``-``        ``-``
Scan inputs        hold   2            0.450 ns    2            0.172 ns
Scan outputs       setup  15           2.714 ns    ``-``        ``-``
All                       871                      342
=================  =====  ===========  ==========  ===========  ==========

The worst lines of the failed check:

.. code-block:: text

   flat_timing: func  ss_100C_1v60 budget overrun 2.714 ns at u_slice3/scan_out[3] setup: flat slack 2.341 ns, slice alone 5.055 ns
   flat_timing: func  ss_100C_1v60 budget overrun 1.271 ns at u_slice2/pix_win_valid[4] setup: flat slack 4.813 ns, slice alone 6.085 ns
   flat_timing: func  ff_n40C_1v95 budget overrun 0.229 ns at u_slice3/pix_win_subpixel[25] hold: flat slack 0.181 ns, slice alone 0.409 ns

Mean clock arrival at the registers (ns), as ``make budgets`` measured it. "Whole" is the mean over every register of the flat design, which the top's port budgets count from.

==============  ===========  =====  =====  ==========  ==========  ==========  ==========
Corner          Slice alone  Whole  Top    u_slice0    u_slice1    u_slice2    u_slice3
==============  ===========  =====  =====  ==========  ==========  ==========  ==========
ss_100C_1v60    2.132        5.447  5.042  5.814       5.298       5.293       5.904
ff_n40C_1v95    0.791        2.037  1.892  2.167       1.986       1.986       2.194
tt_025C_1v80    1.187        3.086  2.868  3.287       3.001       3.002       3.330
==============  ===========  =====  =====  ==========  ==========  ==========  ==========

- The outer slices are clocked late. At ss, ``u_slice0`` and ``u_slice3`` are 0.77 and 0.86 ns after the top's own registers, and 0.37 and 0.46 ns after the whole design's mean. The top's control pipeline and the winner words therefore reach them early for hold, with the worst boundaries at ``u_slice3/ctl_live`` (-0.385 ns) and ``u_slice3/pix_win_subpixel[25]`` (-0.632 ns).
- The top's hold repair put a delay cell (``dlygate4sd3_1``, about 1.2 ns at ss) behind 250 of its 544 winner-word pins, which the plan's 0.6 ns did not cover. The worst setup boundary of the array inputs is 6.57 ns, at ``u_slice2/pix_win_valid[4]``.
- The scan wires are longer than allowed. ``u_slice3/scan_out[3]`` returns to the west edge with a setup boundary of 9.21 ns, and ``u_slice2/scan_in[3]`` has 7.54 ns, against 6.5 ns in the plan.
- The control paths are short. Their setup boundaries are 1.33 ns in and 3.29 ns out, well inside the plan's 0.4 T. Every group's worst boundary is the same in both modes.

Fix
---

``make budgets`` wrote ``constraints/macropixel_slice.budgets.sdc`` and the port budgets of the slice's sign-off configuration from the sign-off runs of T13 and S5. The main slice SDC keeps the plan's budgets, so the slice's build stamps are untouched. One port, ``pix_win_valid[4]``, needed a budget of its own, because the array inputs' minimum at ff would have left it -0.094 ns of hold. No port was out of reach.

The fault patch of ``make flat-timing-bug`` now sets the array inputs' 2.0 ns after the budgets SDC, since sign-off no longer reads the main SDC's array budget. On the placed top (``--placed``), flat timing has no overrun without it and 544 in each mode at ss with it. ``make budgets-bug`` lets the top's winner words change 1.0 ns before the clock edge, and the script then fails without writing anything:

.. code-block:: text

   derive_budgets: the slice cannot meet the top's boundary at pix_win_subpixel[9]: -0.893 ns of hold slack alone at ff_n40C_1v95
   derive_budgets: FAIL: the slice cannot meet the top's boundary at 136 ports, so no budget is written

Results
-------

``signoff run signoff/macropixel_slice.toml --only timing`` gave SIGNOFF PARTIAL with parasitics, corners, electrical, slack, exceptions, constrained, clocks and sdc passed. ``make flat-timing`` passes with no overrun, and its slack figures are unchanged, since neither layout changed.

==================================  ==================  ==================
Figure                              Plan budgets        Sign-off budgets
==================================  ==================  ==================
Flat overruns, each mode, ss        871                 0
Flat overruns, each mode, ff        342                 0
Flat setup, ss                      +0.238 ns           +0.238 ns
Flat hold, ff                       +0.128 ns           +0.128 ns
Slice setup, func, ss               +1.298 ns           +1.298 ns
Slice setup, shift, ss              +21.181 ns          +27.965 ns
Slice hold, ss                      +0.583 ns           +0.319 ns
Slice hold, tt                      +0.266 ns           +0.066 ns
Slice hold, ff                      +0.142 ns           +0.004 ns
==================================  ==================  ==================

The slice's hold at ff now ends at ``ctl_write`` into ``u_registers/write$_SDFF_PP0_``, which takes the control inputs' minimum of -0.19 ns set by ``u_slice3/ctl_live``. Every port still keeps the margin. The closest figures are 0.101 ns of setup at ``u_slice3/pix_enable[126]`` and 0.051 ns of hold at ``u_slice3/pix_win_subpixel[25]`` at ff, flat over alone.

Not done or not checked
-----------------------

- The slice's whole sign-off run, which the top's levels check reads, was not run again with the new budgets. Its hold figure moves from 0.142 to 0.004 ns, so the record figures of the slice need a new recorded run.
- Flat timing judges ss and ff only. The tt minimums are measured the same way, but no flat check compares them.
- The budgets follow T13. After the top is rebuilt, ``make budgets``, the slice's timing sign-off and ``make flat-timing`` must run again on the new sign-off run.
