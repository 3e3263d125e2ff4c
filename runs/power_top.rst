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

Second round, runs LP3 to LP5
-----------------------------

LP2 left the top's own cells about 2.5 mW over their share. The second round measured each further change at the tree stage, on the frozen slice's views, by the method above. ``flow/power/estimate.tcl`` now writes the instance table, and ``scripts/power_breakdown.py --estimate`` sums it by part. Each run was built with ``make top-power-cts`` at 4 threads, beside the rebuild of the released configurations, and LP3b and LP3c kept LP3's placement.

- LP3 adds ``c7_port0_held_reads.patch`` and ``c8_older_valid.patch``. Port 0 no longer takes the edge after every write. It is clocked at a write, in reset, and at a read of the address of a write that its registers still hold, which the workload does 4 times (design review, PW-4). The bank gate no longer opens for the cycle that only cleared ``older_valid``.
- LP3b gives the local trees ``clkbuf_4`` leaves in place of ``clkbuf_8``.
- LP3c gives the trunks and roots ``clkbuf_8`` in place of ``clkbuf_16`` (``CLOCK_TRUNK_CELL``). The register mean moved from 5.62 ns to 6.53 ns. The bank drivers and the SRAM feeds keep their ``clkbuf_16``, and the frozen top's tree is unchanged (its ``4_cts.odb`` came out byte-identical with these scripts).
- LP4 adds ``c9_free_registers.patch``, which puts 349 flops that took every free clock edge behind 26 gates.
- LP5 adds ``d1_port_closing_edges.patch``. The review of c7 found that the real macro's word line follows the registered select while the port's clock is low, so a port parked low after an access keeps its row selected (PW-4). Port 0 had parked that way since c7, and port 1 since P1. In LP5 each port takes one more edge after every access and in reset, so that it parks with its select high. No simulation of the macro's transistors showed the parked state to be safe, so LP5 is the configuration that counts.
- LP5d keeps LP5's placement and adds a step to the tree script. In LP4 and LP5 the east registers behind gates (833 of them) arrived 1.1 ns after the east's other registers, among them the port registers, because the gate taps found no free earlier net below the east root. Where a group's gated registers stay late, the step now puts delay cells before the leaves that clock only the group's other registers, and moves those registers off a leaf that they share with gates onto a chain of their own.

==================================  ======  ======  ======  ======  ======  ======  ======
Part (mW, tree stage, estimate)     LP2     LP3     LP3b    LP3c    LP4     LP5     LP5d
==================================  ======  ======  ======  ======  ======  ======  ======
SRAM clock pins                     6.45    5.67    5.67    5.67    5.67    7.28    7.28
Clock network and gates             5.40    5.46    5.36    4.90    4.81    4.55    4.90
Bank engines, SRAMs aside           2.38    2.13    2.13    2.13    1.69    1.59    1.59
Stream buffer and output            0.62    0.87    0.87    0.87    0.76    0.77    0.77
Control pipeline                    0.20    0.20    0.20    0.20    0.20    0.20    0.20
Response pipeline and queue         0.11    0.11    0.11    0.11    0.11    0.11    0.11
Everything else                     1.40    1.37    1.37    1.37    0.90    0.90    0.89
Top's own cells                     16.56   15.80   15.71   15.24   14.13   15.41   15.75
==================================  ======  ======  ======  ======  ======  ======  ======

LP2's column is from the table above, whose stream row held the stream buffer alone, so its rows differ slightly in where the stream output counts. In the other columns "Clock network and gates" also holds the banks' clock gates.

==================================  ======  ======  ======  ======  ======  ======
Figure at the tree stage            LP3     LP3b    LP3c    LP4     LP5     LP5d
==================================  ======  ======  ======  ======  ======  ======
Clock gates                         112     112     112     138     130     130
Delay cells                         45      45      35      44      45      144
Hold buffers after the tree         571     663     691     612     609     609
Register mean (ns)                  5.57    5.62    6.53    6.65    6.59    6.69
Port registers from the mean (ns)   0.08    0.13    0.16    1.13    1.11    0.34
==================================  ======  ======  ======  ======  ======  ======

Setup after the tree, with ``scan_en`` held at 0 and placement parasitics, was +1.19 ns in LP3. The flow's own figure (-0.48 to -0.93 ns) is that of the ``scan_en`` paths into the slices at the functional period, which sign-off times at 40 ns.

Scaled by T22's ratio of routed to estimated power (1.031), LP5d's own cells come to about 16.2 mW. With R1's slices (28.76 mW) and the SRAMs' fixed 64 mW that is about 109.0 mW, 1.6 mW over the goal of 107.4 mW. The balance step costs 0.34 mW, and LP4, with ports parked low and the east unbalanced, would have met the goal by 0.1 mW. The frozen top's ``4_cts.odb`` stays byte-identical with the new step, which acts only on groups with gates below the bank gates.

Open
----

- The goal is not met by the changes so far. The SRAM clock pins take 7.28 mW once both ports park safely. If a transient run of the kit's netlist shows that a parked row keeps its data for some cycles, a port could close only when no access follows within that time, which on the workload would save most of the 1.6 mW between LP5 and LP4. Otherwise the next candidates are the buffers below the gates (478 in LP5, 0.76 mW, a mean of 6 loads each) and the 102 leaf buffers on the free and bank clocks (1.46 mW).
- The balance step of LP5d brings the port registers within 0.34 ns of the mean at the tree stage, with 99 more delay cells. Tapping the east gates higher instead would save that power, but the east root's net is full.
- The SRAM read clocks arrive 4.97 to 5.69 ns and the write clocks 5.69 to 6.68 ns after the clock pin in LP2, against a register mean of about 5.5 ns, because a read port gate can land on the capture gate's band root.
- The build on R1's views, the spare cells, the sign-off, the own checks, the hand-off and run C5 are still to come. No routed figure of the lower-power top exists.
