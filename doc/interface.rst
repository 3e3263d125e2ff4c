Interface specification
=======================

The readout sits below the SPAD array of the line sensor. Each of the 32 macropixels presents at most one winner word per laser cycle, and the readout adds it to a 128-bin histogram of that macropixel's first-photon times. It drives each subpixel's enable back to the array and pulses each macropixel's arm strobe when the sequencer fires the laser. A frame of histograms lives in one half of eight SRAM banks while the previous frame is drained from the other half onto a 32-bit AXI4-Stream and cleared. Configuration and laser and frame events arrive in-band on a 16-bit valid/ready command link.

Everything is synchronous to the rising edge of ``clk``. An *edge* below is a rising edge of ``clk``, and a signal *sampled at edge n* is the value that the flip-flops see at that edge. All latencies are counted in edges and are exact unless a bound is given.

Ports
-----

=====================  =====  ==========  ============================================================
Port                   Dir    Width       Meaning
=====================  =====  ==========  ============================================================
``clk``                in     1           Clock, 75 MHz in function, 25 MHz in scan shift
``rst_n``              in     1           Synchronous reset, active low
``scan_en``            in     1           Scan shift enable, 0 in function
``scan_in``            in     24          Scan chain inputs (chains 0 to 15 in the slices, 16 to 23 in the top)
``scan_out``           out    24          Scan chain outputs
``pix_win_valid``      in     32          Winner word valid, bit m for macropixel m
``pix_win_subpixel``   in     128         Winning subpixel, bits 4m+3:4m
``pix_win_code``       in     384         TDC code, bits 12m+11:12m
``pix_enable``         out    512         Subpixel enable, bit 16m+s for subpixel s of macropixel m
``pix_arm``            out    32          Arm strobe, one-cycle pulse, bit m
``cmd_data``           in     16          Command link word
``cmd_valid``          in     1           Command link valid
``cmd_ready``          out    1           Command link ready
``m_axis_tdata``       out    32          Stream data
``m_axis_tvalid``      out    1           Stream valid
``m_axis_tlast``       out    1           Last word of a histogram packet, or a read response
``m_axis_tuser``       out    1           1 on a read response, 0 in a histogram packet
``m_axis_tready``      in     1           Stream ready
=====================  =====  ==========  ============================================================

Macropixel m (0 to 31) is served by slice m/8 and histogrammed in bank m/4, as bank macropixel m mod 4. The command link and the stream follow the usual valid/ready rule: a word is transferred at an edge where valid and ready are both sampled high. The readout never lowers ``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tlast`` or ``m_axis_tuser`` while a word waits for ``m_axis_tready``, except in reset.

Winner words
------------

A winner word is sampled at the edge where ``pix_win_valid[m]`` is high, together with ``pix_win_subpixel`` and ``pix_win_code`` of that macropixel. The array presents at most one word per macropixel in any 4 consecutive cycles, and presents each shot's word no more than FRAME_GUARD − 4 cycles after the edge at which the shot's ``pix_arm`` pulse is first high. Words are accepted only once the readout is live (see Reset). Each accepted word is processed as follows, whatever the state of the subpixel's enable or its macropixel's enable.

Bin mapping
  The bin is (code − RANGE_OFFSET) shifted right by BIN_WIDTH. A word whose code is below RANGE_OFFSET, or whose bin is above 127, is dropped from the histogram and counted in its slice's DROP_COUNT. It still counts as a win, still starts the recharge timer and still holds off the subpixel's neighbours.

Overflow code
  Code 4095 (all twelve bits set) is the array TDC's overflow code: no stop came within its range. From release 1.1 a word with code 4095 never reaches a histogram, whatever RANGE_OFFSET and BIN_WIDTH are. It is treated as a word outside the range: dropped from the histogram and counted in its slice's DROP_COUNT, which saturates at 65,535 as before. Capture, the recharge timer, the neighbour hold-off and the win counter take it as a win exactly as they take any other word, so ``pix_enable`` and the hot masks are the same as for any other code. Codes 4094 and below are mapped as before. Releases 1.0 and earlier map code 4095 like any other code.

  Code 4095 lies in the range, and so reached a histogram before release 1.1, when 4095 − RANGE_OFFSET < 128 × 2^BIN_WIDTH:

  =========  ====================================  ======================================
  BIN_WIDTH  RANGE_OFFSET that puts 4095 in range  Bin that took it before release 1.1
  =========  ====================================  ======================================
  0          3968 to 4095                          4095 − RANGE_OFFSET (127 at 3968)
  1          3840 to 4095                          (4095 − RANGE_OFFSET) >> 1
  2          3584 to 4095                          (4095 − RANGE_OFFSET) >> 2
  3          3072 to 4095                          (4095 − RANGE_OFFSET) >> 3
  4          2048 to 4095                          (4095 − RANGE_OFFSET) >> 4
  5          0 to 4095                             (4095 − RANGE_OFFSET) >> 5
  =========  ====================================  ======================================

  For example, with RANGE_OFFSET 0 and BIN_WIDTH 5 every code has a bin, and 4095 fell in bin 127 together with codes 4064 to 4094. From release 1.1 a frame with n words of code 4094 and m words of code 4095 for one macropixel, and no other word, drains with n in bin 127 of that macropixel, and the slice's DROP_COUNT reads m more than before the frame (at most 65,535). With RANGE_OFFSET 2048 and BIN_WIDTH 4, 4095 fell in bin 127 (codes 4080 to 4095); now bin 127 counts codes 4080 to 4094 only. Where 4095 was already outside the range (RANGE_OFFSET 0 and BIN_WIDTH 4, say) nothing changes: the word was and is dropped and counted once. A word is counted in DROP_COUNT once, never twice, even when it is both out of range and the overflow code. A word with code 4095 from a subpixel that is masked (statically or as hot) or held off by its recharge timer or a neighbour's win is processed like any other accepted word from such a subpixel: the mask and the timer act on ``pix_enable`` only, so the word is dropped and counted, and counts as the subpixel's win.

Histogram
  The count of that bin in the macropixel's histogram of the current frame is incremented by one. Counts are 16 bits and saturate at 65,535.

Recharge timer
  A word for subpixel s sampled at edge c loads the subpixel's 5-bit timer with HOLDOFF.RECHARGE at edge c+1. ``pix_enable`` of that subpixel is low after edges c+1 to c+R, where R is the recharge count, and follows its other terms again after edge c+R+1. With R = 0 a win of a subpixel whose timer is 0 leaves the enable alone. A word for a subpixel whose timer is still running reloads it, so a win can also end a neighbour hold-off early. The winner-to-enable latency (2 edges) lies within the array's re-arm time of 4 cycles.

Neighbour hold-off
  A win also holds off the winner's edge-adjacent neighbours in the same macropixel, because afterpulses from the winner can fire them. The hold-off uses each neighbour's own timer and lasts HOLDOFF.NEIGHBOUR cycles, written N below. A word for subpixel s sampled at edge c loads the timer of every neighbour of s at edge c+1, the edge at which the winner's own timer loads. Let T be a subpixel's timer sampled at edge c+1 and T' the value that it would otherwise take there, which is T − 1 for T > 0 and 0 for T = 0. The neighbour's timer takes H = max(N, T'), so ``pix_enable`` of the neighbour is low after edges c+1 to c+H and follows its other terms again after edge c+H+1. A count that is already running, from the neighbour's own recharge or from an earlier hold-off, is therefore never shortened. The enable returns at the later of the edge at which it would have returned without the hold-off and edge c+N+1. With N = 0 a win holds off no neighbour, and with RECHARGE = 0 a win still holds off its neighbours. A neighbour's winner-to-enable latency is the winner's own, 2 edges, within the array's re-arm time of 4 cycles.

  Subpixel s lies in row s div 4 and column s mod 4 of its macropixel's 4 × 4 grid (s = 4 × row + column), with row 0 nearest the readout and column 0 at the west end. The array presents ``pix_win_subpixel`` and takes ``pix_enable`` in this numbering. Two subpixels are neighbours when they share a side, that is, when they lie in one row and adjacent columns or in one column and adjacent rows. Diagonal subpixels are not neighbours, nor are subpixels 3 and 4, 7 and 8, or 11 and 12. A subpixel has two neighbours at a corner of the grid, three on a side and four inside. The table is the same whichever corner is row 0, column 0 and whichever way the rows run, because rotating or mirroring the grid keeps edge adjacency. Subpixels of different macropixels are never neighbours, in one slice or across slices.

  ===  ===  ======  ===============
  s    Row  Column  Neighbours
  ===  ===  ======  ===============
  0    0    0       1, 4
  1    0    1       0, 2, 5
  2    0    2       1, 3, 6
  3    0    3       2, 7
  4    1    0       0, 5, 8
  5    1    1       1, 4, 6, 9
  6    1    2       2, 5, 7, 10
  7    1    3       3, 6, 11
  8    2    0       4, 9, 12
  9    2    1       5, 8, 10, 13
  10   2    2       6, 9, 11, 14
  11   2    3       7, 10, 15
  12   3    0       8, 13
  13   3    1       9, 12, 14
  14   3    2       10, 13, 15
  15   3    3       11, 14
  ===  ===  ======  ===============

  A macropixel has one winner word input, so it has at most one win at any edge, and no subpixel is both the winner and a neighbour of the winner at one edge. At every edge each timer of a macropixel takes exactly one of these values:

  ======================================================  =================
  Subpixel at edge c+1, for a word sampled at edge c      Timer after edge
  ======================================================  =================
  The winner                                              RECHARGE
  A neighbour of the winner                               max(N, T')
  Any other subpixel, and every subpixel with no word     T'
  ======================================================  =================

  The winner's own timer loads RECHARGE whatever it holds, as in the frozen design (before the neighbour hold-off). A subpixel that wins while it is held off therefore takes RECHARGE in place of the rest of its hold-off, which can end the hold-off early or extend it. The larger-count rule applies only to the timers of neighbours.

  A hold-off is not a win. It does not count in the win counter, adds nothing to a histogram, and holds off no further subpixels. A win holds off its neighbours whatever the state of the enable terms of the winner or of its neighbours. A word from a masked subpixel, a word in a disabled macropixel (MACROPIXEL_ENABLE = 0) and a word dropped by bin mapping all hold off their neighbours like any other win. The timer of a masked or disabled neighbour loads and counts down in the same way. Its enable is already low, and if the mask clears or the macropixel is enabled while its timer runs, the enable stays low until the timer is 0, by the equation below. A word that is ignored because the readout is not live holds off nothing.

  NEIGHBOUR is a slice register, like RECHARGE, and applies to all eight macropixels of its slice. A write to HOLDOFF changes RECHARGE and NEIGHBOUR at the same edge and follows the rule for every configuration write (see Registers). A word sees the old or the new value of both fields together. A write never changes a running timer, so hold-offs loaded before NEIGHBOUR is written to 0 run to their end. A FRAME event leaves every timer running. A reset clears every timer and NEIGHBOUR, so a hold-off in progress ends with it, and ``pix_enable`` stays 0 after reset until software sets MACROPIXEL_ENABLE bits.

  A sequence that never writes a non-zero value to HOLDOFF bits 12:8 gives the same trace at every port as the frozen design, edge for edge, as long as it presents no word of code 4095, which release 1.1 drops (see Overflow code). Once NEIGHBOUR has been non-zero, hold-offs that were loaded before it returned to 0 still run to their end.

Win counter
  Every accepted word increments its subpixel's ``HOT_COUNT_WIDTH``-bit win counter (8 bits), which saturates at 255. At each frame event every counter above its slice's HOT_THRESHOLD sets its subpixel's hot mask for the whole of the next frame, every other subpixel's hot mask is cleared, and all counters clear.

The enable of subpixel s of macropixel m is registered and is

    ``pix_enable[16m+s]`` = MACROPIXEL_ENABLE[m] and not STATIC_MASK[m][s] and not HOT_MASK[m][s] and (timer of s is 0)

where the configuration terms are those in force in the slice. A MACROPIXEL_ENABLE or STATIC_MASK write reaches ``pix_enable`` after edge x+8, for a write executed at edge x. The timer term covers both the recharge timer and the neighbour hold-off, which share the subpixel's one timer as described above.

Command link
------------

A packet is one header word followed by at most one data word. Bits 15:12 of the header hold the opcode and bits 11:0 a register address or zero.

===========  ======  ==========  ==============================================================
Packet       Opcode  Words       Action
===========  ======  ==========  ==============================================================
LASER_FIRE   0x1     1           Pulse ``pix_arm`` of every enabled macropixel and count a shot
FRAME        0x2     1           End the frame, start the next one and drain the ended one
REG_WRITE    0x3     2           Write the data word to the addressed register
REG_READ     0x4     1           Send the addressed register's value as a read response
===========  ======  ==========  ==============================================================

A header with another opcode, or a LASER_FIRE or FRAME header whose bits 11:0 are not zero, is malformed. It is dropped alone, CMD_ERRORS counts it, and the next word is taken as a header. The word after a REG_WRITE header is always its data word, whatever its value. A write to an unmapped or read-only address has no effect, and a read of an unmapped address returns 0. Packets are executed in link order.

LASER_FIRE
  Executed at edge a, it makes ``pix_arm[m]`` high after edge a+7 and low after edge a+8, for every macropixel m whose MACROPIXEL_ENABLE bit is set in its slice. SHOT_COUNT increments, saturating at 65,535, and the frame guard restarts. ``cmd_ready`` is not lowered by a LASER_FIRE. It is low at the edge after a REG_WRITE's data word is accepted.

FRAME
  A FRAME header is executed only when both of these hold. Until then it is held, and every packet behind it waits:

  * at least FRAME_GUARD cycles have passed since the last LASER_FIRE was executed;
  * the drain of the previous frame has sent its last word into the output buffer.

  On execution the active half of every bank changes, so the counts of the ended frame are frozen, HOT_MASK is recomputed and the win counters are cleared in every slice, and FRAME_NUMBER increments. The new hot masks act on ``pix_enable`` after edge x+8, for a FRAME executed at edge x. The ended frame's number and its SHOT_COUNT are kept for its packet headers, and SHOT_COUNT restarts at 0. Every word sampled before the FRAME reaches a slice belongs to the ended frame. The guard and the array's arm-to-word bound make sure that every word of the frame's last shot is sampled first. The ended frame is then drained, bank 0 to bank 7.

REG_WRITE
  The data word is written to the register. Events and writes travel to every slice through pipelines of one depth, so a write takes effect in every slice after every packet that came before it on the link, and before every packet that follows. A write that follows a FRAME therefore applies to the next frame only.

REG_READ
  The value of the register, as it stands after every earlier packet has taken effect, is sent as one stream word with ``m_axis_tuser`` = 1. Up to 4 reads may be outstanding (executed and not yet sent on the stream). A fifth read is held until a response has been sent. A read within that limit never holds the link. While ``m_axis_tready`` stays high, the response is transferred 14 edges after the read executes.

The link enters a two-word input buffer, and ``cmd_ready`` is a register that is high while the buffer can take a word. A packet that is not held executes at the edge at which its last word is accepted, and every packet leaves the buffer at the edge after it executes. A held packet stays at the head of the buffer. ``cmd_ready`` falls after the edge at which a word behind it is accepted, so at most one word behind the held header is accepted. A held packet executes at the first edge at which its hold ends, and each packet behind it one edge after the packet ahead of it. ``cmd_ready`` is also low in reset and during the bank clear that follows reset.

Registers
---------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Global registers have address bits 11:8 = 0. Slice p (0 to 3) has address bits 11:8 = p+1 and bits 7:6 = 0, with its registers at the offsets in the second table. Each slice holds the configuration of its own eight macropixels, so a slice offset is written four times to configure the whole array.

=========  ===============  ======  ==========  ==============================================
Address    Name             Access  Reset       Fields
=========  ===============  ======  ==========  ==============================================
0x000      ID               RO      0x7D32      Design identifier
0x001      FRAME_GUARD      RW      40          7:0 cycles from a LASER_FIRE to a FRAME
0x002      STATUS           RO      0           0 live, 1 active frame half, 2 drain running
0x003      FRAME_NUMBER     RO      0           12:0 frames ended since reset, modulo 8192
0x004      SHOT_COUNT       RO      0           15:0 LASER_FIRE packets in the active frame, saturating
0x005      CMD_ERRORS       RO      0           15:0 malformed headers since reset, saturating
=========  ===============  ======  ==========  ==============================================

======  ==================  ======  ==========  ==============================================
Offset  Name                Access  Reset       Fields
======  ==================  ======  ==========  ==============================================
0x00    RANGE_OFFSET        RW      0           11:0 code of the lower edge of bin 0
0x01    BIN_WIDTH           RW      0           2:0 right shift, 0 to 5; 6 and 7 are stored as 5
0x02    HOT_THRESHOLD       RW      0xFF        7:0 win count above which a subpixel is masked
0x03    HOLDOFF             RW      0           4:0 RECHARGE count, 12:8 NEIGHBOUR count
0x04    MACROPIXEL_ENABLE   RW      0           7:0 one bit per macropixel of the slice
0x05    DROP_COUNT          RO      0           15:0 words dropped by bin mapping or overflow, saturating
0x08+k  STATIC_MASK k       RW      0           15:0 one bit per subpixel of macropixel 8p+k
0x10+k  HOT_MASK k          RO      0           15:0 hot mask of macropixel 8p+k
======  ==================  ======  ==========  ==============================================

HOLDOFF.NEIGHBOUR (bits 12:8, reset value 0) is the neighbour hold-off count. It reads back as written, so a read of HOLDOFF returns RECHARGE in bits 4:0, NEIGHBOUR in bits 12:8 and 0 in the other bits. In the frozen design bits 12:8 ignore writes and read 0, and a win holds off no neighbour. A configuration write applies to every word sampled 7 or more edges after it executes, and to no word sampled earlier. Software writes the mapping and masks between frames, behind a FRAME.

Readout stream
--------------

Each FRAME starts the drain of the frame it ends. The drain sends one packet per bank, bank 0 first. A packet has 257 words with ``m_axis_tuser`` = 0:

========  =======================================================================
Word      ``m_axis_tdata``
========  =======================================================================
0         31:29 bank, 28:16 frame number of the ended frame, 15:0 its SHOT_COUNT
1 + j     31:16 count of bin 2k+1, 15:0 count of bin 2k, with j = 64 q + k
========  =======================================================================

Here q (0 to 3) is the bank macropixel and k runs from 0 to 63, so macropixel 4b+q's 128 bins are words 1+64q to 64+64q of bank b's packet. ``m_axis_tlast`` is 1 on word 256 only. Every drained count is cleared to 0 once it has been read, so a half starts each frame at zero. The drain of a frame ends when bank 7's last word has entered the output buffer. The first frame after reset is frame number 0.

A read response is one word with ``m_axis_tuser`` = 1 and ``m_axis_tlast`` = 1, with the register address in bits 27:16, the value in bits 15:0 and zeros in bits 31:28. Responses are sent in the order of their reads. A response can be sent between any two words of a histogram packet, and a receiver separates the two kinds by ``m_axis_tuser``. Histogram packets keep their own order and are never interleaved with each other.

Throughput
----------

Each bank takes one update in every cycle to any bin, the same bin included, and loses none. The drain reads a bank in the port cycles that no update uses, so a bank's 256 drain reads take 256 cycles plus one for each update that the bank takes during its turn. With LASER_FIRE packets at least 48 cycles apart and FRAME_GUARD up to 49, a bank's drain reads take up to 284 cycles, because a macropixel's words can come up to FRAME_GUARD − 4 cycles after their arm pulse and 7 of them can fall in one turn. A FRAME that comes at least 2,333 cycles after the previous FRAME was executed is then not held by the drain, as long as ``m_axis_tready`` stays high and no read is made during the drain. Each read response sent during the drain can delay its end by up to one cycle. From a FRAME_GUARD of 50, and again from 94, 138, 182 and 226, each bank's reads can take 4 cycles more, so the spacing grows by 32 cycles at each of these values. A FRAME that comes sooner is held until the drain ends, and the LASER_FIRE packets behind it wait with it. No update is lost in either case.

Reset
-----

``rst_n`` is sampled at each edge. Its effect reaches every flip-flop three edges after it is sampled. There is one clock and one reset, so a reset always resets the whole readout. While the readout is in reset:

* ``cmd_ready`` and ``m_axis_tvalid`` are 0, and no command word is accepted;
* ``pix_enable`` and ``pix_arm`` are 0;
* winner words are ignored;
* every register returns to its reset value, pending reads and stream words are discarded, and a packet in flight on the stream is abandoned.

After ``rst_n`` is sampled high the readout clears all 512 words of every bank, which takes 512 cycles. The readout becomes *live* when the clear has ended. ``cmd_ready`` rises at most 530 edges after ``rst_n`` is first sampled high. A winner word sampled before the edge at which ``cmd_ready`` first rises is ignored and counted nowhere, and one sampled 8 or more edges after it is accepted. Whether a word in between is accepted is free. ``pix_enable`` stays 0 until software sets MACROPIXEL_ENABLE bits. A reset in the middle of traffic ends every drain and discards every histogram count.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two updates to one bin in consecutive cycles, or two cycles apart
     - Both are counted. The later one sees the earlier one's result.
   * - Updates to the two bins of one word in consecutive cycles or two apart
     - Both are counted, and neither overwrites the other.
   * - Updates to one bin three or more cycles apart
     - Both are counted.
   * - Drain against updates
     - They never meet. Updates go to the active half, and the drain reads and clears the other half in port cycles that no update uses.
   * - FRAME while the previous drain runs
     - The FRAME is held and every packet behind it waits. ``cmd_ready`` falls once a word behind it has been accepted. No count is lost.
   * - FRAME directly after a LASER_FIRE
     - The FRAME waits for FRAME_GUARD cycles, so the shot's words belong to the ended frame.
   * - REG_WRITE directly after a FRAME
     - The write applies to the next frame only, in every slice.
   * - Read response against a histogram packet
     - The response may go between any two words of the packet.
   * - Fifth outstanding REG_READ
     - Held, like a held FRAME, until a response has been sent.
   * - Winner word and a configuration write in the same few cycles
     - A word sampled 7 or more edges after the write executes sees the new configuration, and an earlier one the old. Software writes configuration behind a FRAME.
   * - Winner word in the cycle of a FRAME event in its slice
     - Not allowed by the array's arm-to-word bound.
   * - Winner word while the readout is not live
     - Ignored.
   * - Two wins of one subpixel while its timer runs
     - The timer reloads with RECHARGE.
   * - Win of a subpixel while it is held off by a neighbour
     - The timer loads RECHARGE, which can end the hold-off early or extend it.
   * - Hold-off of a subpixel whose timer runs, from its own recharge or an earlier hold-off
     - The timer takes the larger of NEIGHBOUR and the value it would otherwise take, so the enable returns at the later of the two ends.
   * - Write to NEIGHBOUR while hold-offs run
     - Running timers are left alone. The new count applies to later wins.
   * - Reset in the middle of traffic
     - Every count, pending read and stream word is discarded, and the readout clears its banks again.
