kind = "block"
kit = "sky130hd"
cells = 24000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["pix_win_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["pix_enable*", "pix_arm*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.7]
load_ff = 20

[[timing.port]]
name = ["cmd_data*", "cmd_valid"]
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["cmd_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 6.7]
load_ff = 30

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser*"]
modes = ["func", "shift"]
output_ns = [0.0, 7.3]
load_ff = 30

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func", "shift"]
input_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[goal]]
figure = "bench_laser_period_cycles"
max = 48

[[goal]]
figure = "bench_updates_per_laser_period"
min = 32

[[goal]]
figure = "bench_lost_updates"
max = 0

# Outline at RTL freeze: 3,300 x 1,520 um (2.2:1), set by the four slices, channels and SRAM columns
[[goal]]
figure = "die_area_um2"
max = 5017000
