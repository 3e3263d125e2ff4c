# Nets over the slew limit at ss in the start database of the base-layer change, one a line with the worst pin.
# Extraction reorders the database's wires so that the router can no longer read them, so the change itself runs
# in a session of its own.
set kit $::env(PDK_ROOT)/sky130A
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(RESPIN_DB_IN)

# PARASITICS AT SS
# Extracted with the kit's OpenRCX rules, as the sign-off and the slice's views are
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::kit/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $spef
  read_spef $spef
}
extract $::env(RESPIN_SPEF)
set ::clock_tree_built 1
source $::env(RESPIN_SDC)

# PINS OVER THE SLEW LIMIT
# Read from the timer's own report, so the limit is the constraints'. Every line between the rule and the end
# must name a violating pin, or the stage stops.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  set body 0
  foreach line [split $text \n] {
    if {[regexp {^-+$} $line]} { set body 1; continue }
    if {!$body || [string trim $line] eq "" || [regexp {^max slew} $line]} continue
    if {[regexp {^Pin\s+Limit} $line]} { set body 0; continue }
    if {![regexp {^(\S+)\s.*\s(\d+\.\d+)\s+(\d+\.\d+)\s+-\d+\.\d+ \(VIOLATED\)$} $line -> name limit slew]} {
      error "respin: unread line in the slew report: $line"
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "respin: the slew report names $name, which is no pin" }
    lappend pins [list $pin $slew $limit]
  }
  return $pins
}

set violators [slew_violators]
set nets [dict create]
foreach violator $violators {
  lassign $violator pin slew limit
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { error "respin: [get_full_name $pin] is on no net" }
  set name [$net getName]
  if {![dict exists $nets $name] || $slew > [lindex [dict get $nets $name] 1]} {
    dict set nets $name [list [get_full_name $pin] $slew $limit]
  }
}
puts "respin: [llength $violators] pins over the slew limit at ss on [dict size $nets] nets"
set list [open $::env(RESPIN_NETS) w]
dict for {name worst} [lsort -stride 2 -index 0 $nets] { puts $list [join [concat [list $name] $worst] \t] }
close $list

