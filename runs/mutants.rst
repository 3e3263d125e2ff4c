First mutant run
================

The first run of the mutant check on the top (run F0, ``--only lock,design,bench,coverage,mutants``, 10-bit counters) caught 25 of the 30 mutants of the all-modules draw, below the 85% bar, with coverage at 99.4% of lines and 99.6% of branches. The survivors showed behaviour that the bench exercised in too few places:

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

The same two survive in the top's draw of every sign-off run since, C1's four runs included. The slice's draw
(C1, and the late change's alike) leaves three: bit 0 of the round-robin pointer's next value inverted
(``slice_queue.sv``, line 68), the second entry's frame bit inverted (``slice_buffer.sv``, line 40), and, in the
control draw, the frame field's shift on a pop held off (``slice_buffer.sv``, line 33).

Second entry of a queue buffer, proved
--------------------------------------

``make prove-queue`` proves by k-induction (SymbiYosys with Yices, depth 12, under a second) that no buffer of
``slice_queue`` ever holds a second entry after reset, for any traffic in which each macropixel pushes at most
once in any 4 consecutive cycles. The mapper registers the captured word, which registers the winner word, so the
pushes keep the interface specification's rule that the array presents at most one word per macropixel in any 4
consecutive cycles. The harness (``tb/formal/slice_queue_entries.sv``) also asserts that each buffer's reset
counter, which its own ``push_into_full`` assertion uses, is 0 before the first reset; the induction needs that.
``make prove-queue-bug`` narrows the rule to 3 cycles: the proof then fails with a trace that fills a second entry
at step 5, and the target passes only on that failure.

Under the rule, therefore:

- the top draw's survivor in ``slice_buffer`` (the condition ``occupied_next[0]`` of a push held at 0, so that a
  push always writes the head) is equivalent, since the two differ only where a push meets an occupied head that
  is not popped, which is how a second entry fills;
- the slice draw's second-entry frame bit is never read, since a head only takes it from an empty second entry,
  as an empty head;
- the slice draw's held-off frame shift leaves a stale frame only in a head that the same pop empties;
- lines 40 to 43 of the buffer, which coverage reports as never run, cannot run.

``make prove-queue-pointer`` applies the pointer mutant (``tests/mutants/queue_pointer.patch``) to a copy of the
queue and proves the same property on it (depth 30). With that mutant every update still leaves its buffer before
the macropixel's next one arrives, so none is delayed by more than the queue's four cycles or lost; only the
order in which ready buffers are served changes. Updates carry their frame bit from the push, and the banks take
updates in any order, so the histograms are unchanged; this last step is reasoned, not proved.

All three targets run in CI. No test can kill these mutants with legal traffic, so none was added.

Older history entry's valid bit, reasoned and not proved
--------------------------------------------------------

The survivor in ``bank_engine`` holds ``older_valid`` at 0. In the RTL ``older_valid`` drives nothing but the
bank's clock-gate enable: the older-entry forwarding compare reads ``newest_valid`` a cycle early. The term keeps
the gate open for one edge after ``newest_valid`` falls when nothing else is active. At that edge every valid bit
of the bank is already 0 and stays 0, and the registers that reload (history words and address, fetch and modify
fields, the capture register) are each read only under a valid bit that a later edge sets together with them, so
each is loaded again before it is read; both SRAM ports are deselected. By this reasoning the mutant is equivalent
in the RTL, where the bench cannot kill it. It has not been proved: a proof would need both copies of the bank with
a memory model under clocks that differ between them.

Overflow change (release 1.1)
-----------------------------

The metal-only change's bench runs on the release 1.1 sources (``make metal-sources``). Run F1 is the sign-off of
``macropixel_slice_metal`` with only lock, design, bench, coverage and mutants; F2 to F5 are the mutants check
alone with seeds 11 to 14, drawn for more mutants on the changed mapper.

=====  ====  ============  ========  ==========================================================================
Run    Seed  All modules   Control   Mutants on the overflow term
=====  ====  ============  ========  ==========================================================================
F1     -     28 of 30      19 of 20  1, caught by ``test=workload`` (``overflow`` inverted)
F2     11    29 of 30      19 of 20  1, caught by ``test=overflow`` (``captured_code[1]`` stuck at 0 in the AND)
F3     12    29 of 30      20 of 20  none drawn
F4     13    30 of 30      19 of 20  none drawn
F5     14    27 of 30      19 of 20  none drawn
=====  ====  ============  ========  ==========================================================================

Every survivor of F1 to F4 lies in the second entry of a queue buffer (``slice_buffer.sv``, lines 33 to 43, or
``frame[1]``) or in the queue's round-robin pointer (``slice_queue.sv``, line 68), which the proofs above answer.
F5 also left two in the late change's hold-off logic (``slice_macropixel.sv``): bit 1 of the hold-off count held
at 0 in the compare ``neighbour >= timer[s]`` (macropixel 6), and bit 11 of the timers' reset value inverted
(macropixel 4, control draw).

The bench's ``neighbour`` run now also works the hold-off compare through every bit (step ``neighbour_compare``,
also run alone by ``+test=neighbour_compare``). In all 32 macropixels, with each subpixel held in turn, the held
subpixel's timer reads exactly N when its neighbour wins, with N of 27 and 28 and RECHARGE at N + 3, so that the
specification asks for a reload, and N + 2 with N of 4 and 8, where it asks for none. Clearing any one bit of N,
or setting any bit from bit 1 up, changes the enable's fall by an edge. Setting bit 0 cannot be seen, because it
matters only where the timer reads N + 1, and reload or not then gives the same count. The run grew from 46,996 to
51,807 cycles.

- F5's draw repeated with the new bench (same 51 mutants, none redrawn) catches the compare survivor by
  ``test=neighbour`` and leaves the reset-value survivor, at 28 of 30 and 19 of 20.
- The compare fault put in by hand in a scratch copy of the sources (Verilator 5.046 at ``-O0``, the sign-off
  builds at ``-O1``) fails ``+test=neighbour_compare``, as did each of 432 variants (every bit cleared and bits 1 to
  4 set, in every macropixel, and 144 single-subpixel faults, a sample of the 4,608).
- The whole function run after the change (design, bench, coverage and mutants at 4 threads, 4 minutes) passes:
  bench 15 of 15, coverage 98.01% of lines and 98.72% of branches, mutants 28 of 30 and control 19 of 20.

The reset-value survivor is not observable at the slice's ports, and no test was added for it. With the fault, the
timer of macropixel 4, subpixel 2 leaves reset at 2, and since the clock gate stays open while any timer is not 0,
it counts down to 0 within two edges. MACROPIXEL_ENABLE resets to 0 and can first be written once ``cmd_ready``
rises, 520 edges after reset, so the enables are low and winner words are ignored until long after every timer
has run out. The same fault passed all twelve runs in the scratch copy. This is reasoned from the specification's
reset values and one trace, not proved.

