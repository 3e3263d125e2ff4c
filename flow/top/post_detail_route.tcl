# ELECTRICAL REPAIR ON THE ROUTED WIRES
# Detailed routing takes some nets of the middle channel round the SRAM rows and the slices, and antenna diodes
# load them further, so the first routed top had nets well over the SDC's 0.5 ns slew limit that the global
# route had not shown (worst 5.9 ns, behind a 768 fF wire). One round of repair_design on parasitics extracted
# from the routed wires, at the slow and the fast corner, then the nets whose pins were added or moved are routed
# again.
set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $state
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
set before [cell_state]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
source $::env(PROJECT_DIR)/flow/slice/padding.tcl
detailed_placement
check_placement -verbose

# Nets of every cell that was added, resized or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "post_detail_route: [dict size $touched] nets touched by repair, $rewired wires removed"
global_route -end_incremental
detailed_route {*}$::all_args

# Long rerouted nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}
puts "post_detail_route: $rounds antenna rounds after the repair"
