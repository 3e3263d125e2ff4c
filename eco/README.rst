Neighbour hold-off (late change)
================================

The neighbour hold-off is carried as patches against the frozen sources. The files in ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as they were at the RTL freeze, and ``make`` still builds the frozen design from them. ``make eco-sources`` copies those four folders to ``build/eco/src`` and applies ``rtl.patch`` first, then every other patch in this folder in name order. The copy is made again only when the content of a source or a patch changes.

A patch must apply exactly. An offset, a fuzzed hunk or a reject fails the target, so a patch is always made against the frozen tree (``patch -p1`` from the project root).

``designs/tdc_readout_eco.json`` and ``designs/macropixel_slice_eco.json`` are the frozen design files with their sources, bench, test data and model moved to ``build/eco/src``. Run ``make eco-sources`` before the sign-off command reads them.

Note that the testbench reads its cases from ``tests/cases`` relative to the project root. A bench built from the copy therefore reads the frozen cases until a patch changes that path.

RTL change
----------

The change stays inside the slice. No port of ``macropixel_slice`` or ``tdc_readout`` changes.

====================  ==========================================================================
Module                Change
====================  ==========================================================================
``slice_registers``   NEIGHBOUR in HOLDOFF bits 12:8, reset to 0, written with RECHARGE and read back as written
``slice_macropixel``  Hold-off of the winner's edge neighbours through the timer's load input
``macropixel_slice``  One internal bus from the registers to the eight macropixels
====================  ==========================================================================

In each macropixel the winner's one-hot vector is shifted by one column and one row, with the west and east columns masked, which gives the neighbours of the winner. A held timer loads NEIGHBOUR when NEIGHBOUR is at least the timer's present value and otherwise counts down as before. This is max(NEIGHBOUR, T') for every timer value, and the compare is made against the timer, so the decrement stays off it. The winner still loads RECHARGE through the same mux input. With NEIGHBOUR at 0 a held timer takes exactly its frozen next value.

Cost
----

The slice was synthesized with the project's ORFS settings (slang front end, hierarchical, area mapping) from the frozen tree and from the patched copy.

=========================  ========  ========
Figure                     Frozen    Patched
=========================  ========  ========
Slice cells                20,851    23,473
Slice cell area (um²)      148,998   158,737
Cells per macropixel       2,160     2,474
Capture to timer, cells    6         9
Capture to enable, cells   9         11
=========================  ========  ========

The path figures are the worst paths from the capture registers to the timers and to the ``pix_enable`` registers in the synthesized netlist at ss_100C_1v60, with an ideal clock and no wires. The added levels are the neighbour OR, the load select and the extra load mux. The 5-bit compare is fed by registers only and is not on the capture path.
