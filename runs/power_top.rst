Lower-power top
===============

The lower-power top ``tdc_readout_power`` is the overflow change's top with the clock-gating patches P1 to P6 of ``eco/power`` and the tree setting P7 (readout plan, section "Power on the workload"), built again from synthesis by the top's own scripts. Its target is a ``power_mw`` of at most 107.4 mW, which leaves the top's own cells 14.6 mW once the slices' 28.76 mW and the SRAMs' fixed 64 mW are counted (run record "Top power breakdown").

Runs LP1 and LP2
----------------

LP1 and LP2 are first builds, made to measure the changes before the base-layer slice R1 is rebuilt. They differ from the configuration in one point: the slices' views and GDS are the frozen slice's (S7), because R1 had not been rebuilt on this machine yet. Power is compared with T22, whose slices are the same. Timing of the top against S7's views is not that against R1's (TR1's setup is 0.6 ns below T22's), so their slack is a guide only. Both were built with ``make top-power-finish POWER_TOP_BUILD=build/tdc_readout_power_p1`` (or ``_p2``) and ``POWER_SLICE_VIEWS`` and ``POWER_SLICE_GDS`` set to the frozen slice's, at 7 threads, beside the rebuild of the released configurations at 8. LP2 starts from LP1's placement, which its stamps kept, with the clock scripts of commit 603dd38.

Synthesis gave 13,241 cells (T22: 13,111) with 104 clock gates (T22: 8) and 3,238 flops, 8 more than T22 (``previous_write`` of each SRAM wrapper).

LP1's tree
----------

LP1 took the clock scripts as they stood before the gate taps were finished. Its tree stage found 48 gates on ``clk``, 32 data gates and 16 port gates, and grew local trees below 99 nets with ``clkbuf_4`` and ``clkbuf_8``. The east logic's gated registers, the stream buffer's entries above all, arrived 1.1 ns after the east's other registers, and the balance took that late mean as its target:

::

    post_cts: after    east           640 registers behind gates, mean 6.590 ns, +0.351 ns from the group's, +1.135 ns from the others
    post_cts: 108 delay cells in all
    [INFO RSZ-0032] Inserted 850 hold buffers.

Every other group was delayed by 1.4 to 2.0 ns, with 108 delay cells against T22's 40, the top's registers were clocked at about 6.2 ns against 5.2 ns, and the hold repair after the tree inserted 850 buffers (T22: 219). We stopped LP1 in its global route stage, because the cause was in the scripts and the next version was ready.

LP2's tree
----------

In LP2 each gate is moved into its registers' band and tapped up its group's tree until its registers arrive with the rest (readout plan, section "Clocks"):

::

    post_cts: gate taps 1    registers behind a gate 0.783 to 1.486 ns after the rest of their group, 74 gates moved, 0 back to their leaves
    post_cts: gate taps last registers behind a gate -0.789 to 0.800 ns after the rest of their group, 0 gates moved, 0 back to their leaves
    post_cts: after    east           mean 5.459 ns, 4.937 to 6.533 ns
    post_cts: after    u_slice0/clk   mean 5.668 ns, 5.668 to 5.668 ns
    post_cts: 48 delay cells in all
    [INFO RSZ-0032] Inserted 569 hold buffers.
    worst slack max -0.15

Figures at the tree stage, at ss on placement parasitics:

==================================  ==============  ==============  ==============
Figure                              T22             LP1             LP2
==================================  ==============  ==============  ==============
Clock gates                         8               104             104
Delay cells                         40              108             48
Hold buffers after the tree         219             850             569
Register groups' means (ns)         5.25 to 5.53    6.19 to 6.35    5.41 to 5.71
Setup after the tree                -0.28 ns        -0.36 ns        -0.15 ns
==================================  ==============  ==============  ==============

T22's column is its own tree stage in the same rebuild (``build/tdc_readout/logs/4_1_cts.log``), with the frozen slice and no new gates. The SRAM port gates sit beside their pins, 13 of them fed by a ``clkbuf_16`` of their own beside the feeding leaf.

Power at the tree stage
-----------------------

The sign-off's power check needs a routed database, so we made an estimate at the tree stage, by the same method for T22 and LP2. On a copy of each ``4_cts.odb`` with the route stage's net renaming, ``signoff run --only power`` simulated the workload on the netlist and wrote its activity (``activity/activity.tcl``), then stopped at extraction ("extraction found no routed net"). OpenROAD then read the same Liberty views as the sign-off's power step, the database, the platform's layer RC with ``estimate_parasitics -placement``, the sign-off's port loads and that activity, and summed ``sta::instance_power`` over every instance. On T22 this gives 32.57 mW for the top's own cells against 33.57 mW from its routed sign-off.

==================================  ==========  ==========
Part (mW, tree stage, estimate)     T22         LP2
==================================  ==========  ==========
SRAM clock pins                     12.28       6.45
Clock network and gates             10.47       5.40
Bank engines, SRAMs aside           3.96        2.38
Stream buffer                       2.56        0.62
Control pipeline                    0.86        0.20
Response pipeline                   0.52        0.04
Response queue                      0.44        0.07
Everything else                     1.48        1.40
Top's own cells                     32.57       16.56
==================================  ==========  ==========

The local trees below the new gates are counted with the clock network. Scaled by T22's ratio of routed to estimated power, LP2's own cells come to about 17.1 mW after routing, which with R1's slices (28.76 mW) and the SRAMs' fixed 64 mW gives about 109.9 mW. That is about 2.5 mW over the goal of 107.4 mW, close to the plan's forecast of 17.2 mW for the top's cells. The estimate leaves out what routing adds (hold and repair buffers, wire of the gated trees), so it is a guide and not a figure of the sign-off.

Open
----

- LP2 was still in its global route stage when this record was written. Its routed power, timing and sign-off are not measured yet. The estimate above puts the new top about 2.5 mW over the goal, so the plan's further candidates are needed.
- The SRAM read clocks arrive 4.97 to 5.69 ns and the write clocks 5.69 to 6.68 ns after the clock pin, against a register mean of about 5.5 ns, because a read port gate can land on the capture gate's band root. Today each SRAM pin sits one buffer after its bank's registers.
- Some gates in the east overshoot to 0.79 ns early, and bank 0's and bank 6's upper bands sit 0.7 ns after their few other registers.
- The bench checks of the new enables (``eco/power/checks``) are bound into the design, and the sign-off's design check rejects a bind in a bench file (item ``bench/inside``). They therefore run in a bench of their own, ``make power-checks``, and not in the sign-off's bench of ``tdc_readout_power``. On the six patches, ``make power-checks`` at 4 threads gave ``PASS bench 15 of 15 items passed`` with 48 cycles a laser period, 32 updates a period and 0 lost, the overflow change's figures.
- The build on R1's views, the spare cells, the sign-off, the own checks, the hand-off and run C5 are still to come.
