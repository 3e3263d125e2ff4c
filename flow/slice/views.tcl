set results [expr {[info exists ::env(VIEW_RESULTS)] ? $::env(VIEW_RESULTS) : "build/macropixel_slice/results/sky130hd/macropixel_slice/base"}]
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set output $::env(VIEW_DIR)
set kit_lib $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib

# ONE CORNER
# Each corner gets a session of its own, because with several loaded every view takes the slow clock-to-output
read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib
read_db $results/$stage.odb

# PARASITICS
if {$stage eq "6_final"} {
  set rules [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $results/6_final_$corner.spef
  read_spef $results/6_final_$corner.spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
# The model leaves out the ports' driving cells, which write_timing_model would count into every arc. The top's
# own buffers and clock tree drive these pins.
set ::clock_tree_built 1
set ::timing_model 1
source constraints/macropixel_slice.sdc
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# VIEWS
set name macropixel_slice_$corner
write_timing_model -library_name $name $output/$name.lib.part
file rename -force $output/$name.lib.part $output/$name.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "views: $name from $stage"
