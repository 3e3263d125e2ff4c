// Macropixel with the neighbour hold-off laid over its frozen timer and enable logic, for the slice ECO only.
module slice_macropixel
  import tdc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // ARRAY SIDE
  input  logic                         win_valid,
  input  logic [SUBPIXEL_BITS-1:0]     win_subpixel,
  input  logic [CODE_WIDTH-1:0]        win_code,
  output logic [SUBPIXELS-1:0]         pix_enable,
  output logic                         pix_arm,

  // SLICE STATE
  input  logic                         live,
  input  logic                         fire,
  input  logic                         frame_event,
  input  logic                         macropixel_enable,
  input  logic [SUBPIXELS-1:0]         static_mask,
  input  logic [TIMER_WIDTH-1:0]       recharge,
  input  logic [TIMER_WIDTH-1:0]       neighbour,
  input  logic [HOT_COUNT_WIDTH-1:0]   hot_threshold,
  output logic [SUBPIXELS-1:0]         hot_mask,

  // CAPTURED WORD
  output logic                         captured,
  output logic [CODE_WIDTH-1:0]        captured_code
);

  localparam int COLUMNS = 4;  // subpixels in a grid row
  localparam logic [SUBPIXELS-1:0] WEST_COLUMN = 16'h1111;
  localparam logic [SUBPIXELS-1:0] EAST_COLUMN = 16'h8888;

  logic [SUBPIXEL_BITS-1:0]                         captured_subpixel;
  logic [SUBPIXELS-1:0]                             win;
  logic [SUBPIXELS-1:0]                             held;   // a neighbour won
  logic [SUBPIXELS-1:0]                             hold;   // held, not the winner, and NEIGHBOUR at least the timer
  logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0]            timer;
  logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0]            frozen_timer_d;
  logic [SUBPIXELS-1:0]                             frozen_enable_d;
  logic [SUBPIXELS-1:0][HOT_COUNT_WIDTH-1:0]        win_count;
  logic                                             gate_open;
  logic                                             gated_clk;

  // WINNER CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
    end else begin
      captured <= live & win_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_subpixel <= win_subpixel;
    captured_code <= win_code;
  end

  always_comb begin
    for (int s = 0; s < SUBPIXELS; s++) begin
      win[s] = captured && captured_subpixel == SUBPIXEL_BITS'(s);
    end
  end

  // FROZEN TIMERS AND ENABLES
  // Their next state stays in a module of its own, so that synthesis keeps it as the nets that the routed slice
  // already has, and the hold-off only selects past it.
  slice_macropixel_frozen u_frozen (
    .reset             (reset),
    .win               (win),
    .recharge          (recharge),
    .timer             (timer),
    .macropixel_enable (macropixel_enable),
    .static_mask       (static_mask),
    .hot_mask          (hot_mask),
    .timer_d           (frozen_timer_d),
    .enable_d          (frozen_enable_d)
  );

  // NEIGHBOUR HOLD-OFF
  assign held = ((win << 1) & ~WEST_COLUMN) | ((win >> 1) & ~EAST_COLUMN) | (win << COLUMNS) | (win >> COLUMNS);

  always_comb begin
    for (int s = 0; s < SUBPIXELS; s++) begin
      hold[s] = ~win[s] & held[s] & (neighbour >= timer[s]);
    end
  end

  // GATED COUNTERS AND TIMERS
  // The gate also opens in reset, because the reset of these flops is synchronous.
  assign gate_open = reset | captured | frame_event | (|timer);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_open),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SUBPIXELS; s++) begin
      timer[s] <= hold[s] ? (reset ? '0 : neighbour) : frozen_timer_d[s];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SUBPIXELS; s++) begin
      if (reset || frame_event) begin
        win_count[s] <= '0;
      end else if (win[s] && win_count[s] != '1) begin
        win_count[s] <= win_count[s] + HOT_COUNT_WIDTH'(1);
      end
    end
  end

  // HOT MASK
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBPIXELS; s++) begin
      if (reset) begin
        hot_mask[s] <= 1'b0;
      end else if (frame_event) begin
        hot_mask[s] <= win_count[s] > hot_threshold;
      end
    end
  end

  // ENABLES AND ARM
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBPIXELS; s++) begin
      pix_enable[s] <= hold[s] ? ~reset & macropixel_enable & ~static_mask[s] & ~hot_mask[s] & (neighbour == '0)
                               : frozen_enable_d[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_arm <= 1'b0;
    end else begin
      pix_arm <= fire & macropixel_enable;
    end
  end

endmodule

// Timer and enable next state of the frozen RTL, reset included.
module slice_macropixel_frozen
  import tdc_pkg::*;
(
  input  logic                                 reset,
  input  logic [SUBPIXELS-1:0]                 win,
  input  logic [TIMER_WIDTH-1:0]               recharge,
  input  logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0] timer,
  input  logic                                 macropixel_enable,
  input  logic [SUBPIXELS-1:0]                 static_mask,
  input  logic [SUBPIXELS-1:0]                 hot_mask,
  output logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0] timer_d,
  output logic [SUBPIXELS-1:0]                 enable_d
);

  logic [SUBPIXELS-1:0][TIMER_WIDTH-1:0] timer_next;

  always_comb begin
    for (int s = 0; s < SUBPIXELS; s++) begin
      if (win[s]) begin
        timer_next[s] = recharge;
      end else if (timer[s] != '0) begin
        timer_next[s] = timer[s] - TIMER_WIDTH'(1);
      end else begin
        timer_next[s] = '0;
      end
      timer_d[s] = reset ? '0 : timer_next[s];
      enable_d[s] = ~reset & macropixel_enable & ~static_mask[s] & ~hot_mask[s] & (timer_next[s] == '0);
    end
  end

endmodule
