Top power breakdown
===================

Release 1.4 asks for a top that needs at least 15% less power than the shipped one on the bench's sustained workload. We first measured where the power goes, from the sign-off's own figures.

Run LP0 is a reading of the frozen top T22 as a fresh rebuild gave it (``make signoff``, commit a2fd7ca, sign-off folder ``build/signoff/tdc_readout``). T22's top netlist, placement, tree and wiring are those of the shipped top TR1, which only takes the base-layer slice's views and GDS and adds spare cells, so the top's own parts are the same. TR1's own sign-off reads 126.36 mW against T22's 125.22 mW, and the 1.14 mW between them are the slices' own runs (7.19 mW for R1 against 6.91 mW for S7, four times).

How the figure is made
----------------------

``power_mw`` is the sum of every instance of ``power/instances.tsv`` and of the fixed shares that the configuration gives. The slices count with their own run's power, and each SRAM with the 8 mW that ``[power] macro_mw`` of the locked limits assumes for the IR drop, on top of its Liberty power. The figures of T22:

============================  =======  ==========================================================
Figure                        mW       Content
============================  =======  ==========================================================
``power_mw``                  125.22   Everything below
``macro_power_mw``            103.94   Slices 27.64, SRAMs' fixed share 64.00, SRAMs' Liberty 12.28
``internal_power_mw``         26.15    Top cells' and SRAMs' internal power
``switching_power_mw``        7.27     Net switching
``leakage_power_mw``          0.14
``clock_power_mw``            10.63    Clock network
``sequential_power_mw``       7.76     Flops and latches
``combinational_power_mw``    2.89     Other logic
============================  =======  ==========================================================

The instances sum to 33.57 mW, which is all that the top itself can change. The goal of 107.4 mW leaves the top's cells 107.4 − 28.76 − 64 = 14.6 mW with the base-layer slices.

By part
-------

Each instance is assigned to one part, by its unit's instance name or, outside the units, by the names that the clock, scan, port and repair scripts give (``make power-breakdown``, which fails unless the parts add up to ``power_mw``).

==========================================  =========  =========  ===========================================
Part                                        mW         Instances  Cause on the workload
==========================================  =========  =========  ===========================================
SRAM macros (Liberty)                       12.28      8          Both ports clocked whenever the bank's gate
                                                                  is open, 37% of the cycles
Clock: tree buffers grown by the builder    7.81       448        All ``clkbuf_16``, leaves included
Stream buffer                               2.57       2,140      528 enable flops on the free clock
Clock: trunks and slice feeds               1.13       27         Two 3.3 mm trunks and their H trees
Clock: column roots, gate taps and drives   0.88       33
Control pipeline                            0.86       449        286 flops load every cycle
Bank engines, SRAMs aside (8)               4.09       8,392      About 0.51 mW each
Response pipeline                           0.52       394        174 flops load every cycle
Drain merge chain                           0.46       1,134      140 flops load every cycle
Clock: dummy loads                          0.43       212        Added by the builder for balance
Response queue                              0.44       679
Placement and repair buffers                0.37       1,502
Drain sequencer, stream output              0.55       1,073
Command buffer, decoder, registers          0.46       886
Clock: delay cells                          0.15       40         ``clkbuf_4`` in front of group roots
Port buffer strip                           0.05       1,176      Array ports toggle little
Hold buffers                                0.02       757        On paths that toggle little
Other                                       0.50
==========================================  =========  =========  ===========================================

The clock network as a whole (tree buffers, trunks, roots, dummy loads and delay cells) takes 10.4 mW, and the registers' own clock power sits inside their units.

Causes
------

The gate activity was read from a Verilator run of the workload on the overflow change's RTL, which gives the same cycle counts as the sign-off's run (9,632 cycles).

- An SRAM port is charged 13.8 pJ on each edge of its clock, selected or not. Both ports of a bank take the bank's gated clock, which is open in 3,550 cycles of bank 0 (37%), while port 0 writes in 1,856 cycles (512 clear, 576 update and 768 drain-clear writes) and port 1 reads in 1,344. The gate also stays open 1,204 cycles with no access, 779 of them only to age the write history. The eight macros take 12.28 mW, 1.52 to 1.57 mW each.
- The tree builder took ``clkbuf_16`` for every buffer it grew, so a leaf with 16 flops within 60 um is driven by the largest clock buffer. The buffers' internal power is half of the tree's. It also added 212 dummy loads to balance branches.
- The stream buffer's 16 entries of 33 bits are enable flops (``sedfxtp``) on the free clock, written once per drain word but clocked at every edge, and each costs about 4.7 uW.
- The control and response pipelines and the drain merge chain load every cycle. Their values change only with a register access, a read response or a drain word.
- The hold buffers and the port buffer strip are a small share, because the paths they sit on rarely toggle on this workload.

Not measured
------------

- TR1's own ``power/instances.tsv`` was not read in this run, since the rebuild had not reached TR1's sign-off. Its top parts are taken as T22's, as argued above.
- Glitch power is not counted by the sign-off, and the SRAMs' power is only what their Liberty views state.
