Spare and metal-only trials on the frozen layout
================================================

The release 1.1 scripts were tried on the frozen design's routed databases (S8 slice, T22 top), because the late change's databases were still being rebuilt. These are trials of the scripts, not the spare base or the metal-only change.

=====================================  =====================  ===================================
Figure                                 Slice (S8 5_route)     Top (T22 6_final)
=====================================  =====================  ===================================
Groups (grid points + added for reach)  20 + 0                 40 + 57
Spares, tie cells                      400, 40                388, 97
Fill cells removed                     831                    837
Farthest register from a group         91.4 um                98.8 um
DRC after routing                      0                      not read
Antenna violations                     0                      1 net
=====================================  =====================  ===================================

In the first slice trial ``global_connect`` skipped the dont_touch spares (ODB-0383) and left their supply pins open, so dont_touch is now set after it. The spare flip-flops' CLK pins are LEF clock pins and were left open, so the script now ties pins of use CLOCK as well. The slice trial database predates that fix.

The metal-only script on the slice trial used 64 spares (24 NAND4, 8 NOR3, 16 INV, 8 NOR2, 8 A21OI) and routed 228 nets again with 0 DRC violations. It left 2 antenna violations (``metal_overflow_1_nand2`` and ``metal_overflow_1_drop_d``) after jumper-only repair. With the repair before detailed routing the run stopped on a mapper pin with no access point (DRT-1231), so the repair stays after detailed routing. Some spares lie up to about 300 um from the registers that they serve, because a group holds 2 NAND4 and 1 A21OI and the change needs 3 NAND4 and 1 A21OI in each of 8 macropixels, while the upper row of groups holds 10 NAND4 and 5 A21OI. Timing of the trial was not run.
