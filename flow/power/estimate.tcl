# POWER BEFORE ROUTING
# The sign-off's power check needs a routed top. This writes each instance's power on a placed or clocked
# database, from the sign-off's workload activity, typical Liberty and placement parasitics, as the sign-off's
# instance table, for scripts/power_breakdown.py --estimate.
set kit_lib $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(ESTIMATE_SRAM_LIB)
read_liberty $::env(ESTIMATE_SLICE_LIB)
read_db $::env(ESTIMATE_DB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source constraints/tdc_readout.func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The sign-off's power check writes the workload's activity as a script that sets it on every pin it names
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

# INSTANCE TABLE
set table [open $::env(ESTIMATE_OUTPUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
