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
set drop_total [registers {u_registers/drop_total}]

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
puts [format "paths: %-6s %-13s %-6s mapper to drop total %3s" $label $corner $check [worst $delay $mapper $drop_total]]
puts [format "paths: %-6s %-13s %-6s whole slice %13.3f" $label $corner $check [sta::worst_slack -$delay]]

# FLAG REGISTERS
# A spare flip-flop that the metal-only change has taken, known by its output net, which names its macropixel.
# Skew is the flag's clock arrival minus its macropixel's mapper registers'.
set flags {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_\d+_\d+_df} [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  if {![regexp {^metal_overflow_(\d+)_flag$} [$net getName] -> macropixel]} { error "paths: [$inst getName] drives [$net getName]" }
  dict set flags $macropixel [$inst getName]
}
proc arrival {name} {
  set pin [sta::find_pin $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { error "paths: no clock arrival at $name" }
  return [expr {[$path arrival] * 1e9}]
}
if {[dict size $flags]} {
  set flag_registers [lmap name [dict values $flags] {sta::find_instance $name}]
  report_checks -path_delay $delay -from $capture -to $flag_registers -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  puts [format "paths: %-6s %-13s %-6s code to flag %11s" $label $corner $check [worst $delay $capture $flag_registers]]
  report_checks -path_delay $delay -from $flag_registers -to $queue -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  puts [format "paths: %-6s %-13s %-6s flag to queue %10s" $label $corner $check [worst $delay $flag_registers $queue]]
  puts [format "paths: %-6s %-13s %-6s flag to drop total %5s" $label $corner $check \
    [worst $delay $flag_registers $drop_total]]
  foreach macropixel [lsort -integer [dict keys $flags]] {
    set flag [dict get $flags $macropixel]
    set prefix "g_macropixel\\\[$macropixel\\\].u_mapper"
    set mapped [arrival "$prefix/mapped\$_SDFF_PP0_/CLK"]
    set drop [arrival "$prefix/mapped_drop\$_SDFF_PP0_/CLK"]
    puts [format "paths: %-6s %-13s flag %d %-20s skew to mapped %+.3f, to mapped_drop %+.3f ns" $label $corner \
      $macropixel $flag [expr {[arrival $flag/CLK] - $mapped}] [expr {[arrival $flag/CLK] - $drop}]]
  }
}

# ELECTRICAL
# Pins over the kit's and the SDC's slew and capacitance limits, counted as the sign-off's electrical check
# counts them in this mode and corner
puts [format "paths: %-6s %-13s pins over slew %d, over capacitance %d" $label $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
