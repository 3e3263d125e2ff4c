First mutant run
================

The first run of the mutant check on the top (``--only lock,design,bench,coverage,mutants``, 10-bit counters) caught 25 of the 30 mutants of the all-modules draw, below the 85% bar, with coverage at 99.4% of lines and 99.6% of branches. The survivors showed behaviour that the bench exercised in too few places:

- a malformed LASER_FIRE or FRAME header with only bit 9 set was never sent;
- write-history ageing was tested in bank 0 only (the survivor sat in bank 5);
- hot masks and win counters were tested in a few macropixels of slices 0 and 3 only;
- a two-entry bank queue buffer never held its second entry across an odd frame.

The design stays as it is. The bench gets the tests, in every bank, slice and macropixel.

After the better tests
----------------------

The bench now sends every single-bit malformed LASER_FIRE and FRAME header, runs the forwarding and ageing patterns in all eight banks in both frame parities, sweeps every timer and every hot-mask threshold in every subpixel, bursts words at the legal limit across frame changes, resets while a FRAME is held and while reads return, and saturates every slice's DROP_COUNT. Simulation of all ten runs grew from about 6.3 s to 8.3 s.

====  ===================  ================
Seed  All modules (26/30)  Control (14/20)
====  ===================  ================
1     29 of 30             20 of 20
2     30 of 30             20 of 20
3     29 of 30             18 of 20
4     28 of 30             17 of 20
5     30 of 30             19 of 20
====  ===================  ================

Mutants that time out in the equivalence proof are redrawn, so one seed's counts vary a little between runs. The survivors, explained from outside the design and not proved:

- the second entry of a queue's two-entry buffer, which legal traffic (one word per macropixel in 4 cycles, served within 4) seems never to fill;
- the valid bit of the older write-history entry in one bank, which seems to matter only where memory already holds the right word;
- ``modify_valid`` stuck at 1 in one bank, which likely rewrites history with the same data in idle cycles;
- an inverted SRAM port-0 clock, a timing fault that the RTL bench cannot see;
- the drain turn register, a round-robin pointer that never advances and a register that loads every cycle, which change only timing or update order that the specification leaves free.

Not tested: a histogram count reaching 65,535, output-buffer count bits of 4,096 and above, and frame-number bits above about bit 4.

The whole sign-off run of the top in run T13 drew its own mutants and left two survivors, of kinds listed above: ``u_bank5.newest_valid`` stuck at 0 under reset, in the logic of the older write-history entry's valid bit, and bit 0 of a slice queue buffer's next occupancy stuck at 0, in the logic of its second entry.
