// Free clock, start and summary of the clock gate checks, bound to the top.
module power_checks_top
  import power_checks_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  localparam int START_EDGES = 6;

  int reset_edges = 0;

  // A process copies the clock, because edges of a package variable that a continuous
  // assignment drives do not wake processes in Verilator
  always @(clk) power_checks_pkg::reference_clock = clk;

  // START
  // Checking starts once rst_n has been low at six edges in a row. That resets every register
  // behind its three reset stages, including the gated ones, from any start state.
  always @(posedge clk) begin
    if (!armed) begin
      reset_edges = rst_n ? 0 : reset_edges + 1;
      if (reset_edges == START_EDGES) begin
        armed = 1'b1;
        report_bound();
      end
    end
  end

  // WHAT IS BOUND
  // Binds to a module that the build lacks are dropped without a message, so every count is
  // compared here. A netlist holds the SRAM macros and no RTL unit of the top.
  function automatic void report_bound();
    int unsigned units;
    units = sram_wrappers + bank_engines + stream_buffers + response_queues + return_buses
          + control_pipelines + response_pipelines;
    assert (sram_macros == BANKS)
      else $error("POWER CHECKS bound to %0d SRAM macros, expected %0d", sram_macros, BANKS);
    if (units == 0) begin
      $display("POWER CHECKS on the %0d SRAM macros' pins only: this build holds no RTL unit of the top, so the register group checks stand down",
               sram_macros);
    end else begin
      assert (sram_wrappers == BANKS && bank_engines == BANKS && stream_buffers == 1 && response_queues == 1
              && return_buses == 1 && control_pipelines == 1 && response_pipelines == 1)
        else $error("POWER CHECKS bound to %0d SRAM wrappers, %0d bank engines, %0d stream buffers, %0d response queues, %0d return buses, %0d control and %0d response pipelines, expected %0d, %0d and one of each other",
                    sram_wrappers, bank_engines, stream_buffers, response_queues, return_buses,
                    control_pipelines, response_pipelines, BANKS, BANKS);
      on_rtl = 1'b1;
      $display("POWER CHECKS on the RTL: %0d SRAM macros and wrappers, %0d bank engines, the stream buffer, response queue, return bus, control and response pipelines",
               sram_macros, bank_engines);
    end
  endfunction

  // SUMMARY
  final begin
    if (!armed) begin
      $error("POWER CHECKS never started: rst_n was not low at %0d edges in a row", START_EDGES);
    end else begin
      assert (port0_writes != 0 && port1_reads != 0)
        else $error("POWER CHECKS saw no port 0 write or port 1 read at the SRAM macros, so the free clock did not reach them");
      // The free clock at the macros must see the edges that the bank clock at the wrappers sees
      if (on_rtl) begin
        assert (port0_writes == wrapper_writes && port0_held_reads == wrapper_held_reads
                && port0_spared == wrapper_spared && port1_reads == wrapper_reads
                && port0_closing == wrapper_port0_closing && port1_closing == wrapper_port1_closing)
          else $error("POWER CHECKS macros saw %0d, %0d, %0d, %0d, %0d and %0d port edges, the wrappers %0d, %0d, %0d, %0d, %0d and %0d",
                      port0_writes, port0_held_reads, port0_spared, port1_reads, port0_closing, port1_closing,
                      wrapper_writes, wrapper_held_reads, wrapper_spared, wrapper_reads,
                      wrapper_port0_closing, wrapper_port1_closing);
      end
      $display("POWER CHECKS SRAM: %0d port 0 writes, %0d idle port 0 edges for reads of a held write, %0d edges after a write with neither, %0d port 1 reads, %0d reads of an address written at the same edge (%0d of them clears)",
               port0_writes, port0_held_reads, port0_spared, port1_reads, same_address, same_address_clears);
      $display("POWER CHECKS SRAM closing edges: %0d idle port 0 edges after a write, %0d idle port 1 edges after a read",
               port0_closing, port1_closing);
      if (on_rtl) begin
        $display("POWER CHECKS SRAM wrappers: %0d port 0 and %0d port 1 edges in reset",
                 wrapper_port0_reset_edges, wrapper_port1_reset_edges);
        $display("POWER CHECKS registers: %0d capture, %0d history and %0d older loads, %0d drain words, %0d edges loading an update read and a drain word",
                 capture_loads, history_loads, older_loads, drain_words, update_with_drain);
        $display("POWER CHECKS units: %0d stream words, %0d responses, %0d arrivals, %0d slice accesses, %0d returns",
                 stream_words, responses, arrivals, slice_accesses, returns);
      end
    end
  end

endmodule

bind tdc_readout power_checks_top u_power_checks (
  .clk   (clk),
  .rst_n (rst_n)
);
