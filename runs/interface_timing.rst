Drain bound and link latencies
==============================

Run D1: FRAME_GUARD up to 49 and the link latencies
---------------------------------------------------

The interface specification promised that a FRAME 2,300 cycles after the previous one is never held. The figure came from four updates per bank in every 48 cycles, which holds for each laser period but not over a sliding window. A macropixel's word can come up to FRAME_GUARD − 4 cycles after its arm pulse, so with FRAME_GUARD 43 a bank's turn can take 7 words from each of its 4 macropixels, and its 256 reads then take 284 cycles. The plan's own sum of the fixed delays also came to more than 2,300. The design loses no update and the link protocol holds, so the documents were corrected and the design was left as it is. The derivation is in the plan's section "Drain bound".

We measured the frozen RTL in a short Verilator 5.046 simulation with a stimulus generator that is not kept in the tree. It drove the ports and read the drain sequencer's and bank engines' state. Every slice had MACROPIXEL_ENABLE 0xFF and BIN_WIDTH 5, LASER_FIRE came every 48 cycles and ``m_axis_tready`` stayed high. In the adversarial placement each word was put inside its bank's turn where the arm-to-word bound allowed it. A drain's end is counted as the first edge, after the FRAME executed, at which the next FRAME can execute.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Case
     - Measured
     - Now documented
   * - Turn length, words 0 to 4 cycles after arm (FRAME_GUARD 8)
     - 276 to 280 cycles
     - up to 284
   * - Turn length, adversarial placement (FRAME_GUARD 43 and 49)
     - up to 284 cycles
     - up to 284
   * - Drain end after the FRAME executes, FRAME_GUARD 8
     - 2,295 to 2,298 edges
     - 2,333 or less
   * - Drain end after the FRAME executes, FRAME_GUARD 43, 44 and 49
     - 2,291 to 2,329 edges
     - 2,333 or less
   * - Second FRAME 2,333 edges after the first executed, 31 runs
     - never held
     - not held by the drain
   * - Drain end with 50, 150, 250, 400 and 572 responses in the drain
     - +24, +86, +139, +228 and +331 edges
     - up to one edge per response
   * - ``cmd_ready`` with a FRAME held by FRAME_GUARD 255
     - high until a word behind the FRAME is accepted
     - falls after the edge that accepts a word behind it
   * - ``cmd_ready`` after a REG_WRITE's data word is accepted
     - low at the next edge
     - low at the next edge
   * - Write of RANGE_OFFSET, HOLDOFF or BIN_WIDTH to a word, slices 0 and 3
     - new value 7 or more edges after, old value at 6
     - 7 or more edges
   * - MACROPIXEL_ENABLE and STATIC_MASK write to ``pix_enable``
     - after edge x+8
     - after edge x+8
   * - FRAME to hot mask on ``pix_enable``
     - after edge x+8
     - after edge x+8
   * - Held FRAME (FRAME_GUARD 30) and the LASER_FIRE behind it
     - FRAME 30 edges after the first LASER_FIRE, ``pix_arm`` after edge x+8
     - first edge at which the hold ends, the next packet one edge later
   * - Fifth read with ``m_axis_tready`` low
     - executes at the edge of the first response transfer
     - at the edge at which the hold ends
   * - Read response, one read and four on consecutive edges
     - 14 edges
     - 14 edges

The adversarial placement did not fill bank 0's turn, so the longest drain measured here is 4 edges short of the derived 2,333. FRAME_GUARD above 49 was not measured, because our generator then broke the 4-cycle word spacing. The specification states the bound for that range from the derivation alone. The testbench's overrun case still spaces two FRAMEs 2,300 cycles apart under its own random load, and it passes because that load does not reach the worst case.

Run D2: FRAME_GUARD above 49 and the edge at which a packet executes
--------------------------------------------------------------------

The Throughput section said that above a FRAME_GUARD of 49 every further 44 cycles of FRAME_GUARD could add 4 cycles to each bank's reads. Read as written, no guard from 50 to 92 lengthens the drain. The plan's bound of ⌊(FRAME_GUARD + 302) / 44⌋ words per macropixel in a turn steps to 8 at a guard of 50, 9 at 94, 10 at 138, 11 at 182 and 12 at 226, so the steps are at these values, and each adds 4 cycles to every turn and 32 to the spacing. The Command link section also gave the edges at which a held packet executes but not those of a packet that is not held, and its sentence on a REG_WRITE put the write's execution one edge late. All the latencies of the specification count from the edge that accepts a packet's last word, so that definition was added, with the edge at which a packet leaves the buffer. The design was left as it is.

We measured the frozen RTL again in a short Verilator 5.046 simulation, with the stimulus generator of run D1 extended and still not kept in the tree. Every slice had MACROPIXEL_ENABLE 0xFF and BIN_WIDTH 5 and ``m_axis_tready`` stayed high. Each FRAME was accepted with nothing ahead of it, a fixed spacing after the previous FRAME executed, and was followed on the link by a REG_WRITE of FRAME_GUARD. LASER_FIRE came every 48 cycles, except that the one that would have come less than FRAME_GUARD + 2 cycles before a FRAME, or on the two words behind it, was sent 3 cycles after the FRAME, and the train went on 48 cycles apart from there. Every macropixel presented one word per shot, at most one in any 4 cycles, no later than FRAME_GUARD − 4 cycles after the edge at which its ``pix_arm`` pulse was first high. Within that bound a word came at once while its bank's drain turn ran, was held back to the turn's start when the turn was about to begin, and came at a random edge otherwise. Each case ran seven FRAMEs: six spacings were checked for a hold, and the last five drains were measured. A drain here runs from the FRAME's acceptance to the last word of its packets on the stream.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Case
     - Measured
     - Now documented
   * - FRAME_GUARD 8, 20, 30, 40, 43, 44 and 49, FRAMEs 2,333 apart
     - never held, drains up to 2,332 edges, turns up to 284 cycles
     - 2,333, turns up to 284
   * - FRAME_GUARD 50 to 93, FRAMEs 2,333 apart
     - held at 80 to 93 (1 to 3 of 6 FRAMEs), not at 50 to 79; turns of 288 cycles from 75
     - 2,365 from 50, turns up to 288
   * - FRAME_GUARD 50 to 93, FRAMEs 2,365 apart
     - never held, drains up to 2,353 edges
     - 2,365 from 50
   * - FRAME_GUARD 94, 100, 120 and 137, FRAMEs 2,397 and 2,365 apart
     - never held, turns up to 288 at 94 to 120 and 292 at 137
     - 2,397 from 94, turns up to 292
   * - FRAME_GUARD 138, 160 and 181, FRAMEs 2,429 and 2,397 apart
     - never held, turns up to 292 at 138 and 296 at 160 and 181
     - 2,429 from 138, turns up to 296
   * - FRAME_GUARD 182, 200 and 225, FRAMEs 2,461 and 2,429 apart
     - never held, turns up to 296 at 182, 298 at 200 and 300 at 225
     - 2,461 from 182, turns up to 300
   * - FRAME_GUARD 226, 240 and 255, FRAMEs 2,493 and 2,461 apart
     - never held, turns up to 300 at 226 and 240 and 302 at 255, drains up to 2,435 edges
     - 2,493 from 226, turns up to 304
   * - LASER_FIRE accepted at edge a with nothing ahead
     - ``pix_arm`` high after edge a+7
     - executed at a, high after a+7
   * - REG_WRITE data words accepted at edge a, words on every edge
     - ``cmd_ready`` low after edge a and high again after a+1
     - executed at a, low at the edge after a
   * - RANGE_OFFSET, HOLDOFF and BIN_WIDTH written, data word accepted at edge a
     - words sampled at a+7 and later see the new value, at a+6 the old
     - 7 or more edges after execution
   * - MACROPIXEL_ENABLE, STATIC_MASK and a FRAME's hot masks, accepted at edge a
     - ``pix_enable`` changes after edge a+8
     - after edge x+8
   * - FRAME held by FRAME_GUARD 30 behind a LASER_FIRE accepted at edge f
     - executes at f+30; ``cmd_ready`` low after the edge that accepts the word behind it, high again after f+31
     - hold ends at f+30, packet leaves the buffer at the edge after
   * - FRAME held by FRAME_GUARD 255
     - executes 255 edges after the LASER_FIRE, ``cmd_ready`` high again one edge later
     - as above
   * - Read accepted at edge a, and four on consecutive edges
     - response transferred at a+14
     - 14 edges after execution

The generator reached the derived turn length at FRAME_GUARD 30, 40, 43, 44 and 49, 75 to 93, 137, 160, 181 and 225, and it reached a drain of 2,332 edges, 1 below the derived 2,333, at FRAME_GUARD 40 to 49, where run D1 reached 2,329. It did not reach the worst case everywhere: at FRAMEs 2,333 apart it held none below FRAME_GUARD 80, although 8-word turns, which the derivation allows from 50, can hold them from there, and FRAMEs 32 cycles closer than the documented spacing above FRAME_GUARD 93 were never held. The documented spacings above 49 therefore rest on the derivation, and the measurement shows no case beyond them.
