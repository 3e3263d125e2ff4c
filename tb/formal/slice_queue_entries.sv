// Proof harness: under the interface's rule that a macropixel presents at most one word in any 4 consecutive
// cycles, no buffer of the slice's round-robin queue ever holds a second entry. The mapper registers the
// captured word, which registers the winner word, so a buffer sees the pushes with the array's spacing.
// SPACING is the rule's window; with 3 the proof must find a trace that fills a second entry.
module slice_queue_entries
  import tdc_pkg::*;
#(
  parameter int SPACING = 4
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic [BANK_MACROPIXELS-1:0]                 mapped,
  input  logic [BANK_MACROPIXELS-1:0][BIN_BITS-1:0]   mapped_bin,
  input  logic                                        mapped_frame
);

  logic                  upd_valid;
  logic                  upd_frame;
  logic [1:0]            upd_macropixel;
  logic [BIN_BITS-1:0]   upd_bin;

  slice_queue u_queue (.*);

  // PUSH SPACING
  // history[k] holds the pushes of k+1 cycles ago
  logic [SPACING-2:0][BANK_MACROPIXELS-1:0] history = '0;
  logic                                     seen_reset = 1'b0;

  always_ff @(posedge clk) begin
    history <= {history[SPACING-3:0], mapped};
    if (reset) seen_reset <= 1'b1;
  end

  always_comb begin
    for (int k = 0; k < SPACING - 1; k++) begin
      assume ((mapped & history[k]) == '0);
    end
  end

  // RESET COUNTERS
  // The buffers' own assertions wait for four reset edges in a row, counted from 0, so before any reset their
  // counters are still 0. Induction needs this to rule out states that no run reaches.
  always_comb begin
    if (!seen_reset) begin
      counter_0: assert (u_queue.g_buffer[0].u_buffer.reset_edges == 3'd0);
      counter_1: assert (u_queue.g_buffer[1].u_buffer.reset_edges == 3'd0);
      counter_2: assert (u_queue.g_buffer[2].u_buffer.reset_edges == 3'd0);
      counter_3: assert (u_queue.g_buffer[3].u_buffer.reset_edges == 3'd0);
    end
  end

  // SECOND ENTRIES
  // From the first edge with reset high on, every tail entry stays empty
  always_comb begin
    if (seen_reset) begin
      second_entry_0: assert (!u_queue.g_buffer[0].u_buffer.occupied[1]);
      second_entry_1: assert (!u_queue.g_buffer[1].u_buffer.occupied[1]);
      second_entry_2: assert (!u_queue.g_buffer[2].u_buffer.occupied[1]);
      second_entry_3: assert (!u_queue.g_buffer[3].u_buffer.occupied[1]);
    end
  end

endmodule
