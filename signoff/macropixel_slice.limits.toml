kind = "block"
kit = "sky130hd"
cells = 30000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

# Outline at RTL freeze: 50% starting utilization after the scan swap, 1.6:1 (739.68 x 462.40 um)
[[goal]]
figure = "die_area_um2"
max = 342100
