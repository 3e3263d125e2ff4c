include = "signoff/tdc_readout.limits.toml"
design = "designs/tdc_readout_power_checks.json"
patience = 3

[files]
synth = "build/tdc_readout_power/results/1_synth.v"
odb = "build/tdc_readout_power/results/6_final.odb"
gds = "build/tdc_readout_power/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdc_readout.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_readout.shift.sdc"]

# MACROS
# The slice is the base-layer change's own, under build/macropixel_slice_respin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "macropixel_slice"
lef = "build/macropixel_slice_respin/views/macropixel_slice.lef"
gds = "build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base/6_final.gds"
lib = { slow = "build/macropixel_slice_respin/views/macropixel_slice_ss_100C_1v60.lib", typical = "build/macropixel_slice_respin/views/macropixel_slice_tt_025C_1v80.lib", fast = "build/macropixel_slice_respin/views/macropixel_slice_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["u_bank*/u_sram/u_macro/addr0*", "u_bank*/u_sram/u_macro/addr1*", "u_bank*/u_sram/u_macro/wmask0*"]
reason = "the kit's 0.04 ns transition limit on the SRAM address and mask pins is below any cell's slew at the slow corner, so they are held to the SDC's 0.5 ns limit, with strong drivers beside each pin group"

# POWER
# Fed only at the south-edge supply pins, where the chip grid joins
[power]
sources.VPWR = [["met4", 26.11, 1.00], ["met4", 48.36, 1.00], ["met4", 786.03, 1.00], ["met4", 808.28, 1.00], ["met4", 1545.95, 1.00], ["met4", 1568.20, 1.00], ["met4", 2305.87, 1.00], ["met4", 2328.12, 1.00], ["met4", 3065.79, 1.00], ["met4", 3088.04, 1.00]]
sources.VGND = [["met4", 12.36, 1.00], ["met4", 34.61, 1.00], ["met4", 772.28, 1.00], ["met4", 794.53, 1.00], ["met4", 1532.20, 1.00], ["met4", 1554.45, 1.00], ["met4", 2292.12, 1.00], ["met4", 2314.37, 1.00], ["met4", 3052.04, 1.00], ["met4", 3074.29, 1.00]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# LOWER-POWER TOP
[frozen]
start = "build/tdc_readout_respin/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is rebuilt from synthesis with the power changes, and keeps the shipped top's ports, pins and outline"

# 85% of the shipped top's 126.36 mW (run TR1), on the same workload at the same period
[[goal]]
figure = "power_mw"
max = 107.4
