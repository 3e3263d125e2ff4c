Spare base (release 1.1)
========================

Runs SP1 (slice) and TSP1 (top) put spare cells into the late change's routed databases, as ``make`` rebuilt them from an empty build folder in run C2, whose sign-offs of both levels passed with the record check against E6 and TE3. ``flow/spare/insert_spares.tcl`` places the groups in fill space, ties their inputs, routes the tie nets and fills again; ORFS then finishes both levels as before. Both sign off with their ``[frozen]`` tables on the late change, in which ``spare_*`` is the only exception.

============================================  =====================  ==============================
Figure                                        Slice (SP1)            Top (TSP1)
============================================  =====================  ==============================
Groups (grid points + added for reach)        20 + 0                 40 + 56
Spare cells, tie cells                        400, 40                384, 96
Share of the level's standard cells           1.41% of 28,385        1.75% of 21,968
Fill cells removed                            890                    817
Farthest register from a group's point        92.3 um                98.8 um
Antenna violations after routing              0                      2 nets, then 0 after 5 diodes
DRC violations after routing                  0                      0
Sign-off                                      PASS, 29 checks        PASS, 31 checks
============================================  =====================  ==============================

Cost
----

From the sign-off reports of the late change (C2's run of each level) and of SP1 and TSP1, tabulated by ``scripts/spare_cost.py``. Power is for the bench's workload at tt, leakage at tt, and the drop is the sign-off's static drop with the level's own sources.

==========================  =============  =============  =============  =============
Figure                      Slice, E6      Slice, SP1     Top, TE3       Top, TSP1
==========================  =============  =============  =============  =============
Placed cells                28,385         28,825         21,968         22,453
Cell area (um2)             210,667        215,121        230,964        235,601
Utilization                 65.53%         66.88%         78.19%         78.29%
Leakage (uW)                0.105          0.106          141.9          141.9
Power (mW)                  7.130          7.134          126.11         126.13
Worst static drop (mV)      0.133          0.132          13.035         13.039
Setup slack at ss (ns)      +0.557         +0.553         +0.510         +0.504
Hold slack at ff (ns)       +0.116         +0.116         +0.096         +0.097
Wire length (um)            1,048,619      1,057,662      1,453,818      1,457,346
==========================  =============  =============  =============  =============

The spares are held still (flip-flops in reset or with the clock tied low), so their cost is leakage and area alone. The top's leakage is the SRAMs'. The slack moved by a few picoseconds where routing the tie nets moved neighbouring wires.

What happened
-------------

- The first TSP1 attempt stopped in ``flow/eco/top_eco.tcl`` with no slice swapped. In TE3's database the late change's slice library had taken the slot of the destroyed frozen one, so the new library was not the last in the list. The script now finds it by name, and rerun on T22 with E6's views it writes a database byte-equal to TE3's.
- Routing the top's tie nets moved wires of two existing nets (``net14005`` at ``scan_enable_leaf54/A`` and ``net12399`` at a bank register's SCD), which then broke the met2 side-area rule (ratios 421 and 845 against 400). Jumper repair can't act once nets are routed in detail (it found 5 violations and changed nothing), so the stage now inserts diodes after detailed routing, as the flow's own route step does; 5 diodes cleared both. SP1 was built before this step was added and was not built again: it had no violation, and with none the step does nothing.
- The first SP1 sign-off failed ``frozen`` only, because the exception also named ``FILLER_*`` and ``SPARE_FILL_*``, which match no change: the comparison leaves fill cells out. The exception is now ``spare_*`` alone, and the rerun passed.

Not run here: a sign-off of the spare base without ``--record`` (the record check was written, not compared, in SP1 and TSP1).
