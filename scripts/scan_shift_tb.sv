// Shift and capture testbenches that drive patterns into every scan chain of one level and print what comes out.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open, because with scan_en high no flop reads them
  `DUT dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // The output is sampled and the next bit applied at each falling edge
  initial begin
    $readmemh(`PATTERN, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule

module scan_capture_tb;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic              clk = 1'b0;
  logic [CHAINS:0]   pattern [0:CYCLES-1];  // scan_en above the scan_in bits
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open here too. Flops that read them capture x, and only the flags are checked after
  // a capture.
  `DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // A cycle with scan_en low captures
  initial begin
    $readmemh(`PATTERN, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("CAPTURE %0d %b", cycle, scan_out);
      {scan_en, scan_in} = pattern[cycle];
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
