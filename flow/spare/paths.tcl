set corner $::env(PATHS_CORNER)
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set label $::env(PATHS_LABEL)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib
read_db $database

# PARASITICS
# Extracted with the kit's OpenRCX rules for the corner, as the slice's views are
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  set rules [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
source constraints/macropixel_slice_eco.func.sdc

# PATH GROUPS
proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found [sta::find_instance [$inst getName]] }
  }
  if {![llength $found]} { error "paths: no register matches $pattern" }
  return $found
}
set capture [registers {u_macropixel/captured_code}]
set mapper [registers {u_mapper/mapped}]
set queue [registers {u_queue/}]

proc worst {delay from to} {
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "paths: no path between the groups" }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# REPORT
set delay [expr {[string match ss_* $corner] ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
report_checks -path_delay $delay -from $capture -to $mapper -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts [format "paths: %-6s %-13s %-6s capture to mapper %8s" $label $corner $check [worst $delay $capture $mapper]]
report_checks -path_delay $delay -from $mapper -to $queue -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts [format "paths: %-6s %-13s %-6s mapper to queue %9s" $label $corner $check [worst $delay $mapper $queue]]
puts [format "paths: %-6s %-13s %-6s whole slice %13.3f" $label $corner $check [sta::worst_slack -$delay]]

# ELECTRICAL
# Pins over the kit's and the SDC's slew and capacitance limits, counted as the sign-off's electrical check
# counts them in this mode and corner
puts [format "paths: %-6s %-13s pins over slew %d, over capacitance %d" $label $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
