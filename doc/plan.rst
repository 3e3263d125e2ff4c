Gretna-TDC readout plan
=======================

The readout is the digital back end of a 32-macropixel SPAD lidar line sensor in sky130 (sky130hd cells, sky130_sram_2kbyte_1rw1r_32x512_8 memories) at 75 MHz. It takes one winner word per macropixel per laser cycle from the array above it, drives the array's subpixel enables and arm strobes, and builds a 128-bin first-photon histogram per macropixel in eight SRAM banks. What is seen at the ports and registers is specified in the interface specification. This note gives the implementation: levels, units and their pipelines, the floorplan, the clock and power structure, and the sizes and margins behind them.

Levels
------

=====================  ======================  =========  ===============  ================
Level                  Module                  Instances  Cells, estimate  Cells, planned
=====================  ======================  =========  ===============  ================
Top                    ``tdc_readout``         1          12,000           13,100
Partition              ``macropixel_slice``    4          15,000 each      20,900 each
=====================  ======================  =========  ===============  ================

The estimates are the specification's. The planned sizes are the synthesized counts at an 8-bit hot counter (runs S4 and T13), before scan, clock tree and repair, and the locked cell limits of 30,000 and 24,000 are ceilings at twice the estimates, because synthesis settings alone move a count by half. Most of a slice is its eight macropixels, which hold a timer, a win counter and the enable logic for each of 128 subpixels:

==================  ======  =====  ==================================================================
Unit                Cells   Flops  Content
==================  ======  =====  ==================================================================
Macropixels (8)     17,293  2,064  Per subpixel a 5-bit timer, an 8-bit saturating win counter, its
                                   threshold compare, hot mask and enable register (about 135 cells)
Registers           1,581   231    Configuration, masks and the register bus
Mapper              1,176   72     Bin mapping of the captured words
Queues and buffers  786     170    The four bank queues and their buffers
Other               15      1      Clock gates and glue
==================  ======  =====  ==================================================================

The slices are ``u_slice0`` to ``u_slice3``, and slice p serves macropixels 8p to 8p+7. The bank engines are ``u_bank0`` to ``u_bank7``, each with its memory at ``u_bank<b>/u_sram/u_macro``. The hot-pixel counter width ``HOT_COUNT_WIDTH`` is a package constant, because a hardened partition is instantiated with no parameter override. It was planned at 10 bits, with 8 to 12 allowed. The first synthesis gave about 21,700 slice cells at 10 bits against the 15,000 estimate, so it was set to 8, the allowed width nearest the estimate. A hot threshold then reaches 255 wins in a frame.

There is one clock, ``clk``, and one synchronous reset, ``rst_n``. The modes are ``func`` (13.333 ns) and ``shift`` (40 ns). The functional mode holds ``scan_en`` at 0 by case analysis. The shift mode leaves it free, so that it is timed as data from its port budget to every scan flop's and clock gate's SCE pin, setup at ss and hold at ff, and both the shift and the functional paths are timed at 40 ns. The flow leaves ``scan_en`` free at 13.333 ns, so that shift paths get hold repair.

Slice units
-----------

Every slice input from the top and every slice output is registered at the slice boundary.

Winner capture
  The eight winner words are registered at the pins, qualified by the slice's live flag, and tagged with the slice's frame bit. A captured word for subpixel s of macropixel k is a *win* of that subpixel.

Recharge timers
  One 5-bit timer per subpixel. A win loads HOLDOFF.RECHARGE, otherwise a non-zero timer counts down. The enable register takes its next value from the timer's next value, so it falls at the edge after capture, two edges after the word was at the pins. The load value stays a separate mux input, so that a later change of what loads the timer touches only that input.

Win counters and hot masks
  One saturating ``HOT_COUNT_WIDTH``-bit counter per subpixel. At the slice's frame event every hot mask bit is set to (count > HOT_THRESHOLD) and every counter clears. The counters and timers of one macropixel share a clock gate, which opens for a win, a running timer or a frame event.

Bin mapping
  One mapper per macropixel: the code minus RANGE_OFFSET, shifted right by BIN_WIDTH, in one registered step. A borrow or a bin above 127 drops the word and counts it in DROP_COUNT, and from release 1.1 so does the overflow code 4095. From release 1.2 the overflow code has a flag register of its own, loaded on the same edge as the mapped word, and the flag gates the word in the next cycle: the queue's push is ``mapped`` and not the flag, and the strobe into DROP_COUNT is ``mapped_drop``, or ``mapped`` and the flag. The flag is registered because the capture-to-mapper cycle is the subtractor's (+1.948 ns at ss in the spare base, run SP1), while the cycle after it, from the mapper to the queue, has +9.4 ns. In the metal-only change (run M8) these are +1.546 ns and +8.190 ns, and the flag's own paths, from the code registers and to the queue, have +7.99 ns and +8.49 ns.

Bank queues
  Macropixels 0 to 3 of the slice feed bank 2p and macropixels 4 to 7 feed bank 2p+1. Each macropixel has a two-entry buffer, and each queue serves its four buffers round robin, one update per cycle, into a registered output. A macropixel presents at most one word every 4 cycles and is served at least once in every 4, so no buffer can overflow and an update waits at most 8 cycles.

Register slice
  The slice's configuration registers, written and read over the control pipeline from the top. A read is answered on ``rsp_valid`` and ``rsp_data`` two edges after it reaches the slice pins.

Top units
---------

Reset pipeline
  ``rst_n`` is registered at the west pin, again once per column, and once more inside each unit and slice, so that every flop sees reset three edges after the pin.

Command decoder and registers
  The link enters a two-word input buffer with a registered ``cmd_ready``. The decoder executes one header per cycle, holds a FRAME until its guard has passed and the previous drain has ended, and holds a fifth outstanding REG_READ. Global registers live beside it, east of slice 3.

Control pipelines
  Events (live, laser-fire, frame) and register accesses go to each slice through its own pipeline of four registers, so that every slice sees every packet at the same edge and in link order. Physically the stages are spread one per column from the decoder westwards, and the slices nearer the decoder take their extra stages locally. A laser-fire accepted at edge a leaves the decoder at a+1, reaches the slice pins at a+5, is registered there at a+6 and drives ``pix_arm`` from a+7. Read responses come back through return pipelines of the same depth, and global reads are delayed to match, so that responses keep the order of their reads.

Bank engine
  One per bank, beside its memory. The bank address of an update is {frame, macropixel[1:0], bin[6:1]}, and a word holds bin 2k in bits 15:0 and bin 2k+1 in bits 31:16.

  ======  =============================================================================
  Edge    Step of an update issued at edge e
  ======  =============================================================================
  e−1     The update is registered at the engine input
  e       Port 1 registers the read address. Read data arrives after the falling edge
  e+1     The read data is registered beside the macro's read pins, with the forwarding
          selects that were compared one cycle earlier
  e+2     The word from the read data or the write history, with the addressed half
          incremented and saturated, is written through port 0 and enters the history
  ======  =============================================================================

  A read at edge e misses the writes of edges e+1 (the update one cycle ahead) and e (two ahead, which the kit's model makes undefined). The write history holds the last two whole words written, each with its full address and a valid bit that ages every cycle, so an entry is valid only for the two cycles after its write. The newer entry wins when both match. Whole words are forwarded, so an update to the other bin of the same word is covered too. The clock gate of the engine and its memory is held open while any stage or history entry is valid, which keeps the ageing running for two cycles after the last write.

  After reset each engine clears its 512 words through port 0, one per cycle, and reports the end of its clear.

Drain sequencer and output buffer
  A FRAME starts the drain of the ended half 32 cycles after it executes. The last word tagged with the ended frame is written at most 21 edges after the FRAME executes: the control pipeline and the slice's input register (5), one more edge for a word captured as the event lands (1), capture, mapping and the buffer (3), the longest queue wait (8) and the engine input and write (4). The first drain read comes 37 edges after the FRAME, so every update tagged with the ended frame has been written first. The sequencer sits beside the stream pins and keeps a 16-entry output buffer with one credit per entry. For each bank it pushes the header word and then issues 256 read requests, one per cycle while it holds credit. Requests travel west on a request bus and collect in a pending counter at their engine. An engine executes a pending drain read in any cycle in which no update is issued, but only while it holds the drain turn. The next bank takes the turn through one register, so its first read comes four edges after the previous bank's last read, and banks execute their reads strictly one after another. The read data returns east through one merge register per column, and the turn delay keeps two banks' words from meeting in a merge register and keeps them in bank order. Each read word is cleared by a port 0 write two edges after its read, in the write slot that its own read left free. The header of the next bank is pushed when the last word of the previous bank arrives. The drain of a frame ends when bank 7's last word is in the output buffer.

Stream output
  A registered output stage with a skid register, so that ``m_axis_tready`` only reaches registers. Read responses wait in a 4-entry queue and take the next free output slot ahead of histogram words.

Floorplan
---------

The top die is 3,300 by 1,520 um (2.2:1). The four slices sit along the north edge in macropixel order, each 739.68 by 462.40 um, with plain channels of 20.24 um between them. Their north edges lie below a strip of top-level port buffers, one under each ``pix_`` pin, and every slice pin lies directly below its top pin. One pin-order file, written by ``flow/floorplan/pin_order.py`` from ``flow/floorplan/geometry.json``, places the pins of both levels. A slice's other pins are on its south edge. The stream and command pins sit on the north edge east of macropixel 31, and clock, reset and scan enter on the west edge.

Under slice p is a column, from north to south:

* a top-logic row holding bank 2p's read-data registers under the macro's read pins and the control pipeline stages;
* the SRAM of bank 2p in R0, with its top edge 0.8 um above a multiple of 6.9 um;
* a middle channel of about 108 um with both bank engines and the drain merge register;
* the SRAM of bank 2p+1 in MX, so that both write ports face the middle channel;
* a south row with bank 2p+1's read-data registers.

The SRAM columns keep their own pitch, with about 77 um between macros, and strong drivers sit within 16 to 26 um of each SRAM address and mask pin group. Soft blockages keep logic out of the channel mouths. The command decoder, registers, drain sequencer and stream output are placed east of slice 3.

Clocks
------

``clk`` enters on the west edge and feeds one tree per level. The slice's tree is built with the slice and has 2.19 to 2.39 ns of insertion delay at ss. The clock gates of the bank engines and of each macropixel's counters and timers stay in the tree, with ``scan_en`` forcing them open in scan shift.

The top's tree is built from the floorplan by ``flow/top/pre_cts.tcl`` and ``flow/top/post_cts.tcl``, which find every sink and floor point by query:

* Two trunks leave the clock pin. The slice trunk runs in the channel under the slices to an H, whose four ends are a ``clkbuf_16`` right under each slice clock pin. The register trunk runs in the middle channel to an H that ends in one node per SRAM column, and a feed along the same channel serves the east logic. Trunk buffers are ``clkbuf_16`` at most 800 um apart, which keeps their slew under 0.3 ns at ss.
* The SRAM rows separate three bands: the channel under the slices, the middle channel with the side channels, and the row along the south edge. Below each column node, the column's free-running registers get one root for each band, and a ``clkbuf_8`` tap feeds each bank's clock gate, whose gated clock again gets one root for each band. The tree builder grows local trees only below these roots, in clusters of at most 16 sinks within 60 um, so no local tree reaches across an SRAM. Registers it leaves on branch nets move to the nearest leaf, a leaf wider than 120 um is cut at its largest gap, and every leaf buffer moves to the middle of its registers.
* The SRAM clock pins leave the clock net before the tree is built, since the builder gives macros a tree of their own that clocked them well ahead of the registers. Each then gets a ``clkbuf_4`` beside it, fed from the nearest leaf of its bank's gated tree.
* Each register group (a band of a column or a bank, and the east logic) is measured at ss, and ``clkbuf_4`` delay cells in front of its root bring it within half a cell (about 0.13 ns) of the latest group. The slices' clock pins are brought to the same mean less the slice's insertion delay (2.29 ns), so that the slices' registers are clocked with the top's own and the port budgets of both levels count from the same edge.
* In the lower-power top (release 1.4), every other gate on ``clk`` is a sink of its register group, and each gate below a bank's gate is a sink of that bank's band roots. Each gate is moved into its registers' band, and its output gets a local tree of its own. A gate on a leaf clocks its registers 0.8 to 1.5 ns after the rest of the group, more than its own delay, because its local tree adds levels, so the gate is tapped further up its group's tree until its registers arrive with the rest, never above the group's root. Each SRAM port gate takes the place of the clock-pin buffer beside its pin, with a ``clkbuf_16`` beside the feeding leaf where the gate lies more than 250 um from it.

Timing repair then runs on the finished tree. The figures of each run are in the run record "Top clock structure, scan enable and the repair after routing".

Power
-----

A slice uses met1 rails and met4 straps, which are also its supply pins. The top uses met4 and met5, with its supply pins only on the south edge. The SRAMs block met4, so current reaches the slices through wide met4 straps in the side channels and the west and east margins, and met5 straps cross every column to join them, the SRAM supply pins and the slices' met4 pins.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off counts the top's power on the bench's sustained workload (128.4 us at 75 MHz, 9,632 cycles) as the sum of three parts. Each slice adds its own run's power (6.91 mW frozen, 7.19 mW for the base-layer slice), each SRAM adds the 8 mW that the IR drop limit assumes, and every top cell, the SRAMs included, adds its own power from Liberty, the workload's activity and the extracted wiring. Only the third part depends on the top. Of the shipped top's 126.36 mW (TR1), 28.76 mW are the slices and 64 mW the SRAMs' fixed share, which leaves 33.6 mW. The release 1.4 goal of 107.4 mW (85% of TR1) therefore asks the top's own cells for at most 14.6 mW, a cut of 19.0 mW or 56%. The breakdown below is that of the frozen top T22, whose top netlist, placement and tree TR1 keeps (run record "Top power breakdown").

=============================  =========  ===================================================  ==========
Part                           T22 (mW)   Change                                               Budget
=============================  =========  ===================================================  ==========
SRAM clock pins (8 macros)     12.28      P1 each port on its own clock gate                   6.5
Clock network                  10.40      P7 smaller tree buffers, no dummy loads; P1 to P6    4.5
Stream buffer                  2.57       P3 one clock gate per entry                          0.3
Bank engines, SRAMs aside      4.09       P2 gates on the wide data registers                  3.3
Control pipeline               0.86       P6 address and data load only with an access         0.2
Response pipeline              0.52       P6 data loads only with a response                   0.1
Drain merge chain              0.46       P5 data loads only with a drain word                 0.1
Response queue                 0.44       P4 one clock gate per entry                          0.2
Everything else                1.95       none                                                 2.0
Total                          33.57                                                           17.2
=============================  =========  ===================================================  ==========

The largest parts and their causes:

- An SRAM port is charged 13.8 pJ on each edge of its clock, selected or not. Both ports take the bank's gated clock, which is open in 37% of the workload's cycles (3,550 of 9,632 in bank 0), while port 0 writes in 1,856 cycles and port 1 reads in 1,344.
- Every buffer that the tree builder grew is a ``clkbuf_16``, leaves included, and it added 25 ``bufinv_16`` dummy loads for balance. Half of the network's 10.40 mW is the buffers' internal power.
- The stream buffer's 528 entry flops are enable flops on the free clock and take every edge, although an entry is written once per drain word. The control and response pipelines and the drain merge chain load every cycle, mostly the same value.

The first budget added up to about 17.2 mW, 2.6 mW over the goal's 14.6 mW. Measured at the tree stage with all items and the east balanced (run LP5d, run record "Lower-power top"), the top's own cells come to about 16.2 mW after scaling to a routed figure, so about 109.0 mW in all and 1.6 mW over the goal. The SRAM clock pins take 7.28 mW of it, because both ports must park with their select high. The candidates left are closing a port only when no access follows within a time that a transient run of the macro shows safe (up to 1.6 mW), and fewer buffers below the gates and on the free clock.

The changes, all in the top and all applied after the overflow change:

=====  =======================  =============================================================================
Item   Unit                     Change
=====  =======================  =============================================================================
P1     SRAM wrapper             Each port is clocked in a cycle with an access, in the cycle after it and in
                                reset, so that its input registers hold the select high when its clock stops.
                                The macro's word line follows the registered select while the clock is low, and
                                the simulation model compares every read with the last registered write.
P2     Bank engine              ``capture_word`` loads only after a read, ``newest_address`` and ``newest_word``
                                only with a write, ``older_word`` only when the newest entry is valid, and
                                ``drain_data`` only with a drain word, in the cycle after it and during reset, so
                                that it still returns to zero.
P3     Stream buffer            Each entry has its own clock gate, open only when a push writes it.
P4     Response queue           Each entry has its own clock gate, open only when it is written.
P5     Drain merge chain        A column's merge data loads only when a drain word enters it.
P6     Control and response     Address and data of a control stage load only when the stage before holds a
       pipelines                write or a read. Data of a response stage loads only with a valid response.
P7     Top clock tree           The tree builder takes ``clkbuf_4`` leaves and ``clkbuf_8`` above them, and adds
                                no dummy loads. The trunks and roots take ``clkbuf_8``, the bank drivers and
                                SRAM feeds keep ``clkbuf_16``.
P8     Bank engine              ``older_valid`` leaves the bank gate's enable and the design (review PW-2).
P9     Free registers           Registers that load only with a command, a frame, a stream word, an update or
                                a drain read sit behind gates of their own, 349 flops in all.
=====  =======================  =============================================================================

Every new gate is a ``clock_gate`` wrapper, so ``scan_en`` opens it in scan shift. A gate passes the edge that ends a cycle in which its enable is high. A gated register group must hold only where no consumer reads it before its next load, and a group with a synchronous reset must see its gate open during reset. The function at every top port stays that of the overflow change.

Scan
----

Every flop is a scan flop. A slice has 4 chains of about 635 flops, stitched by location onto its ``scan_in`` and ``scan_out`` ports, and reached through the top's ``scan_in[15:0]`` and ``scan_out[15:0]``. The top's own flops form 8 chains of 403 and 404 flops on ``scan_in[23:16]`` and ``scan_out[23:16]``, stitched by location after global placement by the same script as the slice's.

Spare cells
-----------

The shipped layout is the late change's, and it carries spare cells at both levels from release 1.1, so that a later fix can be made on the metal and via layers alone. They are placed by ``flow/spare/insert_spares.tcl`` into the fill space of the routed databases, which moves no other cell, and their tie nets are routed before fill goes in again.

Mix
  A slice group holds 20 cells: 2 ``inv_2``, a ``buf_4``, 2 ``nand2_2``, a ``nand3_2``, 2 ``nand4_2``, 2 ``nor2_2``, a ``nor3_2``, a ``nor4_2``, an ``a21oi_2``, an ``o21ai_2``, an ``a22oi_2``, an ``o22ai_2``, an ``xor2_2``, a ``mux2_2``, a ``dfxtp_2`` and a ``dfrtp_2``. Drive strength 2 drives a net of about 100 um with a few loads at 75 MHz. The top's groups take four mixes of 4 cells in turn (``inv_2 nand2_2 nor2_2 dfrtp_2``, ``a21oi_2 o21ai_2 nand4_2 buf_4``, ``nand3_2 nor3_2 xor2_2 mux2_2`` and ``inv_2 a22oi_2 o22ai_2 dfxtp_2``), so that any four neighbouring groups hold the whole set.

Spread
  Groups stand on a regular grid over the core, 146 um by 113 um in a slice (5 by 4 points) and 400 um by 300 um at the top, each at the fill space nearest its grid point. A register farther than 100 um from every group gets a group at the fill space nearest to it. In a slice the grid alone leaves no register farther than about 92 um (half the pitch diagonal), and run SP1 measured 92.3 um to the farthest, from the fill space actually used. At the top the registers lie along the channels and the east logic, and in run TSP1 the reach added 56 groups to the 40 grid points, with the farthest register at 98.8 um.

Count
  In SP1 the 400 spares are 1.41% of the slice's 28,385 placed cells, and in TSP1 the 384 spares are 1.75% of the top's 21,968, inside the 1 to 2% that is usual for a block of this size. The tie cells come on top.

Ties
  Every input is tied through the group's own ``conb_1`` cells, at most 14 loads on an output. A ``conb_1`` keeps one free site on each side, because it breaks the npc.2 spacing rule beside some cells. A spare flip-flop has D and CLK tied low and a ``dfrtp_2`` also RESET_B low, so that it is held and never toggles. The clock pins are tied rather than joined to the clock tree. Joined, they would be sinks that the tree was not built for, and a dont_touch flop on a clock net stops the tree builder (ODB-0370). A fix that uses a spare flip-flop connects its CLK to the nearest leaf net of the tree in the same edit. Release 1.2's overflow flags join the leaf net of their mapped register, and their clock arrives within 0.003 ns of that register's and 0.060 ns of the drop register's at ss (run M8).

Scan
  The mix has no scan flip-flop. A spare flip-flop that a fix uses is put on a chain behind a spare MUX2 selected by ``scan_en``, which takes the place of one chain link, so that the chain grows by one. Release 1.2 does this for all 8 flags of a slice, which leaves the slice's 20 MUX2s 12.

Names
  Spares are named ``spare_<group>_<index>_<cell>`` and their tie cells ``spare_tie_<group>_<index>``, with nets ``spare_tie_*_lo`` and ``spare_tie_*_hi``. All of them are dont_touch. A spare is free while its output has no net, which is how the metal-only change script finds them.

Use in release 1.2
  The overflow change (run M8) took 114 of a slice's 400 spares, 94 of them from the 100 in the top row of groups (15 to 19), which lies along the capture and mapper registers at the north edge. Every inverter, buffer, NAND, AOI, OAI, XOR, MUX2 and ``dfxtp_2`` of that row was taken, 20 cells came from the row below, and the two southern rows were not touched. The three nets that then broke the slew limit had no free buffer or inverter within 100 um of their drivers, so their repair became the base-layer change of release 1.3 (run R1).

  A later spare base should follow where changes land. Here that is the north edge, where one more row of groups, or a top row with twice the inverters, buffers and two-input NANDs, would have left room for the change's own repair. The southern rows can keep the present mix.

Derived sizes and margins
-------------------------

North edge
  The array side carries 34 pins per macropixel (17 in, 16 enables and an arm strobe out), 1,088 in all, and the stream and command link add 54 at the east end, 1,142 in all. Following the wire-pitch arithmetic of *Conception fonctionnelle d'une caméra intelligente pour le traitement vidéo temps réel* (section 2.1), which counts a metal 2 wire width plus spacing per output wire, one pin every two met2 tracks (0.92 um) needs 1,051 um. The die is about 3,300 um wide, so the pins do not set the edge length, the slices' area does. A slice's 272 pins need 250 um of its edge.

Winner-to-enable latency
  The word is at the pins before edge c, the capture register takes it at c and the enable register falls at c+1. That is 2 edges against the array's 4-cycle re-arm. The two spare edges are kept for the neighbour hold-off change and for a possible extra register at the boundary.

Queue bound
  Four macropixels, each with at most one word every 4 cycles, share one update per cycle, so at most 4 words arrive in any 4 cycles and each buffer holds at most 2 entries.

Forwarding distances
  Port 0 writes at e+2 for a read at e, so updates issued 1 and 2 cycles later read stale or undefined data and are forwarded. At 3 cycles the write has landed at the falling edge after e+2, before the read at e+3.

Drain bound
  A bank's drain reads use the port 1 cycles that no update takes, so a turn of 256 reads lasts 256 + U cycles, where U counts the bank's updates in that turn. Four updates in 48 cycles holds for each laser period but not over a sliding window. A macropixel presents one word per shot, shots are at least 48 cycles apart, and a word comes up to FRAME_GUARD − 4 cycles after its arm pulse and waits up to 3 more in the round-robin queue. A window of W cycles therefore holds at most ⌊(W + FRAME_GUARD − 2) / 48⌋ + 1 words of one macropixel, and with W = 256 + U and U = 4 words per macropixel this gives at most ⌊(FRAME_GUARD + 302) / 44⌋ words each. For FRAME_GUARD up to 49 that is 7, so U ≤ 28 and a turn lasts at most 284 cycles. It is 8 from a FRAME_GUARD of 50 and one more from each of 94, 138, 182 and 226, and each step raises the bound on a turn by 4 cycles. The fixed part, from the 32-cycle start delay, the request path to bank 0, 3 idle port cycles at each of the 7 turn changes and the return of the last word to the output buffer, is 61 edges. The drain alone therefore holds no FRAME that comes 61 + 8 × 284 = 2,333 edges or more after the previous FRAME executed, for FRAME_GUARD up to 49, and each step adds 32 edges to that spacing, up to 61 + 8 × 304 = 2,493 for FRAME_GUARD 226 to 255. The headers take no port cycles. The stream takes one word a cycle with ``m_axis_tready`` high and is not the limit, but a read response takes a stream cycle, so each response sent during the drain can delay its end by up to one cycle.

Output buffer round trip
  From the sequencer, east of slice 3, a request reaches bank 0 through 4 column registers and the engine input, is executed 2 edges later, and its data comes back through 4 merge registers. That is about 12 cycles, and the 16 credits cover it with room for the header.

IR-drop split
  The static drop limit of 2.5% of 1.8 V per rail is shared as 1.75% (31.5 mV) at the top and 0.75% (13.5 mV) in a slice, because the two drops add at a slice cell.
