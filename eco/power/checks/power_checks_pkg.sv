// State shared by the clock gate checks of the lower-power top.
package power_checks_pkg;

  localparam int BANKS = 8;
  localparam int SLICES = 4;

  // FREE CLOCK AND START
  logic reference_clock;
  bit   armed;
  bit   on_rtl;

  // BOUND CHECKERS
  int unsigned sram_macros;
  int unsigned sram_wrappers;
  int unsigned bank_engines;
  int unsigned stream_buffers;
  int unsigned response_queues;
  int unsigned return_buses;
  int unsigned control_pipelines;
  int unsigned response_pipelines;

  // CHECKED EVENTS
  longint unsigned port0_writes;
  longint unsigned port0_held_reads;
  longint unsigned port0_spared;     // edges after a write with neither a write nor a held read
  longint unsigned port1_reads;
  longint unsigned port0_closing;    // idle edges with a write registered at the last one
  longint unsigned port1_closing;    // idle edges with a read registered at the last one
  longint unsigned wrapper_writes;
  longint unsigned wrapper_held_reads;
  longint unsigned wrapper_spared;
  longint unsigned wrapper_reads;
  longint unsigned wrapper_port0_closing;
  longint unsigned wrapper_port1_closing;
  longint unsigned wrapper_port0_reset_edges;
  longint unsigned wrapper_port1_reset_edges;
  longint unsigned same_address;
  longint unsigned same_address_clears;
  longint unsigned capture_loads;
  longint unsigned history_loads;
  longint unsigned older_loads;
  longint unsigned drain_words;
  longint unsigned update_with_drain;
  longint unsigned stream_words;
  longint unsigned responses;
  longint unsigned arrivals;
  longint unsigned slice_accesses;
  longint unsigned returns;

endpackage
