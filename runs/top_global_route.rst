Top global route
================

The first global route of the top (run T7) used the layer adjustments that suit a partition (0.45, 0.35, 0.1, 0.1 and 0.1 on met1 to met5). It did not converge: after more than 130 extra iterations in 17 minutes it still had overflow, and it was stopped. A separate global route of the same database with congestion allowed gave the map::

    Layer    Resource    Demand    Usage    Max H / Max V / Total Overflow
    met1       223451     58527   26.19%        1 /  0 /  57
    met2       176136     54171   30.76%        0 /  2 / 619
    met3       237200     60604   25.55%        1 /  1 /  39
    met4       118565     16154   13.62%        0 /  2 / 267
    met5        26335      2521    9.57%        1 /  0 /   3
    Total      781687    191977   24.56%        3 /  5 / 985

Usage was low everywhere, and 517 of the 901 overflowing cells had a capacity of 0. Almost all were vertical, between y = 500 and 950 um, in the side channels between the SRAM columns (x near 0 to 100, 700 to 800, 1,500 to 1,600 and 2,200 to 2,300 um). Every vertical signal between the north row, the middle channel and the south row (read data of the mirrored banks, the slices' update buses, the SRAM west and east pin groups) runs there on met2 and met4, beside the wide met4 supply straps. The derating left those cells with no track.

Met1's derating was kept for pin access and taken off met2 and met4, where the channels need every track:

==============================  ===================  ==============
Adjustment (met1 to met5)       Total overflow       Max per cell
==============================  ===================  ==============
0.45, 0.35, 0.1, 0.1, 0.1       985                  2
0.3, 0.15, 0.1, 0.05, 0.1       49                   1
0.45, 0.05, 0.1, 0.0, 0.1       0                    0
==============================  ===================  ==============

The last set is now in the top's global-route hook. Not checked by these probes: timing after global route, which the flow's own global-route stage reports.
