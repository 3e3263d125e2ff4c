// Checks that the SRAM ports are clocked wherever the macro needs an edge.
module sram_clock_check
  import power_checks_pkg::*;
#(
  parameter bit AT_WRAPPER = 1'b0   // the reference is the bank's gated clock, else the free clock
) (
  input logic        reference,
  input logic        reset_n,       // tied high at the macro pins
  input logic        clk0,
  input logic        csb0,
  input logic        web0,
  input logic [8:0]  addr0,
  input logic [31:0] din0,
  input logic        clk1,
  input logic        csb1,
  input logic [8:0]  addr1
);

  logic       port0_clocked = 1'b0;
  logic       port1_clocked = 1'b0;
  logic       write_due = 1'b0;
  logic       held_due = 1'b0;
  logic       spared_due = 1'b0;
  logic       reset_due = 1'b0;
  logic       read_due = 1'b0;
  logic       write_before = 1'b0;
  logic       port0_access = 1'b0;
  logic       port1_access = 1'b0;
  logic [8:0] read_address;

  // PORT REGISTERS
  // A copy of what the macro registered at each port's last clock edge, taken the way the model
  // takes it. Before the first clk0 edge the model's registers can hold a write to any address.
  // The closing checks start at each port's first edge. Before it only the wrapper's reset check
  // asks for port edges, so a netlist run leaves the start unchecked.
  logic       port0_started = 1'b0;
  logic       write_held = 1'b0;
  logic [8:0] held_address = '0;
  logic       port0_selected = 1'b0;    // csb0 registered low
  logic       port1_selected = 1'b0;    // csb1 registered low

  // The closing checks read the copies at the falling reference edge and keep them for the next
  // cycle. The port edges come a few delta cycles after the reference edge, so a read at the
  // rising edge could see the copy already updated.
  logic       port0_parked_selected = 1'b0;
  logic       port1_parked_selected = 1'b0;

  initial begin
    if (AT_WRAPPER) sram_wrappers++;
    else sram_macros++;
  end

  // PORT CLOCK EDGES
  always @(posedge clk0) begin
    port0_clocked = 1'b1;
    port0_started <= 1'b1;
    write_held <= !csb0 && !web0;
    held_address <= addr0;
    port0_selected <= !csb0;
  end

  always @(posedge clk1) begin
    port1_clocked = 1'b1;
    port1_selected <= !csb1;
  end

  // SELECTS AT THE REFERENCE EDGE
  always @(posedge reference) begin
    write_due = armed && !csb0;
    read_due = armed && !csb1;
    held_due = read_due && (!port0_started || (write_held && held_address == addr1));
    spared_due = armed && write_before && csb0 && !held_due;
    reset_due = armed && !reset_n;
    read_address = addr1;
    write_before = !csb0;
    port0_access = !csb0;
    port1_access = !csb1;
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
    if (held_due) begin
      assert (port0_clocked)
        else $error("csb1 low at %h with a port 0 write of it still held, and no clk0 edge", read_address);
      if (!write_due) begin
        if (AT_WRAPPER) wrapper_held_reads++;
        else port0_held_reads++;
      end
    end
    if (spared_due) begin
      if (AT_WRAPPER) wrapper_spared++;
      else port0_spared++;
    end
    if (reset_due) begin
      assert (port0_clocked) else $error("reset_n low at an edge with no clk0 edge");
      assert (port1_clocked) else $error("reset_n low at an edge with no clk1 edge");
      wrapper_port0_reset_edges++;
      wrapper_port1_reset_edges++;
    end
    if (read_due) begin
      assert (port1_clocked) else $error("csb1 low at an edge with no clk1 edge");
      if (AT_WRAPPER) wrapper_reads++;
      else port1_reads++;
    end

    // CLOSING EDGES
    if (armed && port0_parked_selected) begin
      assert (port0_clocked) else $error("csb0 registered low at the last clk0 edge, and no clk0 edge to close it");
      if (!port0_access) begin
        if (AT_WRAPPER) wrapper_port0_closing++;
        else port0_closing++;
      end
    end
    if (armed && port1_parked_selected) begin
      assert (port1_clocked) else $error("csb1 registered low at the last clk1 edge, and no clk1 edge to close it");
      if (!port1_access) begin
        if (AT_WRAPPER) wrapper_port1_closing++;
        else port1_closing++;
      end
    end
    port0_parked_selected = port0_selected;
    port1_parked_selected = port1_selected;

    port0_clocked = 1'b0;
    port1_clocked = 1'b0;
  end

endmodule

// MACRO PINS
// Present in the RTL and in every netlist, with the top's free clock as the reference. The
// bank's gate is open at every edge at which a port is selected and at the edge after every
// access, so a free edge stands for a bank edge here. The bank's reset is not seen at the pins.
bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_clock_check #(.AT_WRAPPER(1'b0)) u_clock_check (
  .reference       (power_checks_pkg::reference_clock),
  .reset_n         (1'b1),
  .clk0            (clk0),
  .csb0            (csb0),
  .web0            (web0),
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
  .reset_n         (reset_n),
  .clk0            (u_macro.clk0),
  .csb0            (u_macro.csb0),
  .web0            (u_macro.web0),
  .addr0           (u_macro.addr0),
  .din0            (u_macro.din0),
  .clk1            (u_macro.clk1),
  .csb1            (u_macro.csb1),
  .addr1           (u_macro.addr1)
);
