set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
set kit_lib $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib
set name macropixel_slice_$corner

# ONE CORNER
# Each corner gets a session of its own, because with several loaded every view takes the slow clock-to-output
read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib
read_db $::env(HANDOFF_DB)

# PARASITICS
set rules [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $output/$name.spef
read_spef $output/$name.spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::timing_model 1
source constraints/macropixel_slice.sdc
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name $name $output/$name.lib
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "handoff: $name"
