set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
set kit_lib $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib
set name tdc_readout_$corner

# ONE CORNER
# Each corner gets a session of its own, because with several loaded every view takes the slow clock-to-output
read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib
read_liberty build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $output/macropixel_slice_$corner.lib
read_db $::env(HANDOFF_DB)

# PARASITICS
set rules [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
# The kit's technology LEF gives the cut layers no resistance, so each is set to the kit's figure per cut
# before extraction, as sign-off's own extraction does
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $output/$name.spef
read_spef $output/$name.spef

# CONSTRAINTS
# The top's SDC sets the ports' driving cells whatever timing_model says, and write_timing_model would count them
# into every arc. set_driving_cell is therefore skipped while the SDC is read.
set ::clock_tree_built 1
set ::timing_model 1
set skipped_drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} { incr ::skipped_drivers }
source constraints/tdc_readout.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "handoff: $skipped_drivers set_driving_cell commands left out"
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name $name $output/$name.lib
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  # The netlist keeps the antenna diodes, whose pin capacitance the SPEF counts: without them, hold at ff read
  # 0.12 ns worse than sign-off on three scan inputs of the top. Fill, tap and decap cells are left out.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $output/tdc_readout.v
}
puts "handoff: $name"
