Slice synthesis and counter width
=================================

The first synthesis of ``macropixel_slice`` at a 10-bit hot counter used the flow settings that the closing notes give for fast adders at size (``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, no adder map). It gave 28,739 cells and 170,650 um2, against an estimate of 15,000 cells. The slice then placed with a worst functional slack of +4.66 ns and kept +3.41 ns after the clock tree, with +0.15 ns of hold at the fast corner (run S2). Scan added 17,500 um2, and 50% of the core after the scan swap gave a 788.9 x 492.3 um slice, which pushed the top die to 3,344 um.

That much slack meant the fast adders bought nothing. A trial with ABC's own mapping and the kit's adder cells gave 21,743 cells and 159,833 um2 (run S3)::

    -noabc, no adder map       28,739 cells  170,650 um2
    ABC, kit adder cells       21,743 cells  159,833 um2

The ABC mapping was kept, and ``HOT_COUNT_WIDTH`` set to 8 bits, the width in the allowed 8 to 12 nearest the estimate. The slice then synthesized to 20,851 cells (20,167 logic cells and 2,538 registers, run S4), still 39% above the estimate. Nothing was padded or cut to reach it. The outline at 50% after the scan swap became 739.68 x 462.40 um and the top die went back to 3,300 x 1,520 um.

=====================  ============  ============  ============
Setting                S1            S3            S4
=====================  ============  ============  ============
Counter width          10            10            8
Mapping                ``-noabc``    ABC           ABC
Cells                  28,739        21,743        20,851
Area (um2)             170,650       159,833       ``-``
=====================  ============  ============  ============

Not checked: the area figure of S4 before the scan swap was not recorded separately. The slice outline derivation is in the slice budget notes.
