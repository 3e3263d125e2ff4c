// Checks that every selected SRAM port is clocked, and port 0 once more after each write.
module sram_clock_check
  import power_checks_pkg::*;
#(
  parameter bit AT_WRAPPER = 1'b0   // the reference is the bank's gated clock, else the free clock
) (
  input logic        reference,
  input logic        clk0,
  input logic        csb0,
  input logic [8:0]  addr0,
  input logic [31:0] din0,
  input logic        clk1,
  input logic        csb1,
  input logic [8:0]  addr1
);

  logic port0_clocked = 1'b0;
  logic port1_clocked = 1'b0;
  logic write_due = 1'b0;
  logic trailing_due = 1'b0;
  logic read_due = 1'b0;
  logic write_before = 1'b0;

  initial begin
    if (AT_WRAPPER) sram_wrappers++;
    else sram_macros++;
  end

  // PORT CLOCK EDGES
  always @(posedge clk0) port0_clocked = 1'b1;
  always @(posedge clk1) port1_clocked = 1'b1;

  // SELECTS AT THE REFERENCE EDGE
  always @(posedge reference) begin
    write_due = armed && !csb0;
    trailing_due = armed && write_before && csb0;
    read_due = armed && !csb1;
    write_before = !csb0;
    if (!AT_WRAPPER && write_due && read_due && addr0 == addr1) begin
      same_address++;
      if (din0 == '0) same_address_clears++;
    end
  end

  // CHECK HALF A CYCLE LATER
  always @(negedge reference) begin
    if (write_due) begin
      assert (port0_clocked) else $error("csb0 low at an edge with no clk0 edge");
      if (AT_WRAPPER) wrapper_writes++;
      else port0_writes++;
    end
    if (trailing_due) begin
      assert (port0_clocked) else $error("no clk0 edge at the edge after a port 0 write");
      if (AT_WRAPPER) wrapper_trailing++;
      else port0_trailing++;
    end
    if (read_due) begin
      assert (port1_clocked) else $error("csb1 low at an edge with no clk1 edge");
      if (AT_WRAPPER) wrapper_reads++;
      else port1_reads++;
    end
    port0_clocked = 1'b0;
    port1_clocked = 1'b0;
  end

endmodule

// MACRO PINS
// Present in the RTL and in every netlist, with the top's free clock as the reference. The
// bank's gate is open at every edge at which a port is selected and at the edge after a write,
// so a free edge stands for a bank edge here.
bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_clock_check #(.AT_WRAPPER(1'b0)) u_clock_check (
  .reference       (power_checks_pkg::reference_clock),
  .clk0            (clk0),
  .csb0            (csb0),
  .addr0           (addr0),
  .din0            (din0),
  .clk1            (clk1),
  .csb1            (csb1),
  .addr1           (addr1)
);

// WRAPPER
// RTL only, against the bank's gated clock
bind sram_512x32 sram_clock_check #(.AT_WRAPPER(1'b1)) u_clock_check (
  .reference       (clk),
  .clk0            (u_macro.clk0),
  .csb0            (u_macro.csb0),
  .addr0           (u_macro.addr0),
  .din0            (u_macro.din0),
  .clk1            (u_macro.clk1),
  .csb1            (u_macro.csb1),
  .addr1           (u_macro.addr1)
);
