Drain bound and link latencies
==============================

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
