set reports $::env(ECO_REPORTS)
set round $::env(ECO_ROUND)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ROUTED ECO ON ITS OWN PARASITICS
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $::env(ECO_ROUTED)
# CONSTRAINTS
# The slice's own SDC with the clock as built, and the port budgets that sign-off times the slice against. The
# budget file wants one corner in the session; with both loaded here, each minimum delay takes the smallest of its
# corners' values, which is the harder hold check. The scan inputs keep the plan's budget: sign-off times scan_in
# at the 40 ns shift period only, while this session leaves scan_en free at the functional period (so that shift
# paths keep their hold repair), where the shift budget would fail every scan-enable pin by up to 3.5 ns.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set budget_file [open $::env(SLICE_BUDGETS)]
set budget_lines [split [read $budget_file] "\n"]
close $budget_file
set budgets 0
foreach line $budget_lines {
  if {![regexp {^set_(input|output)_delay } $line] || [string match {*$scan_inputs} $line]} continue
  regsub {\[lindex \{([^\}]*)\} \$budget_column\]} $line {[tcl::mathfunc::min \1]} line
  eval $line
  incr budgets
}
if {$budgets == 0} { error "eco_repair: no port budgets read from $::env(SLICE_BUDGETS)" }
puts "eco_repair: $budgets port budgets"
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# Fillers come out before the estimate, since an edit after it leaves nets marked stale and the repair then stops
# (EST-0104). Placement estimates go first and the extracted parasitics over them, so that a net which the repair
# makes or changes is estimated again from placement. Without an estimate such a net had no wire at all (EST-0027,
# wire load models), and the repair of the top's run T16 left its own new buffers driving up to 177 fF.
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(SLICE_FLOW_DIR)/pre_global_route.tcl

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout > $reports/5_eco_repair_${round}_before.rpt

# REPAIR
# Rerouted around the new cells, the timer outputs and the reset tree carried slews of up to 2.2 ns at the slow
# corner, which placement parasitics had not shown
# Delay cells are kept out of the slew and setup repair, which otherwise took clkdlybuf4s15_1 as a fanout buffer
# (4.8 ns at the slow corner on a NEIGHBOUR net). Hold repair may use them again.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use $delay_cells
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

set changed [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  dict set changed $name 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
# EDGE CLEARANCE
# With ECO_EDGE_CLEARANCE set, met1 to met4 are blocked within that distance of the west and east edges while the
# round routes, as in the edge stage (flow/eco/eco_edge.tcl), so that no wire that the round routes lies in the
# margin that the top routes beside. The edge stage of run E5 rerouted timer[35] of macropixel 0 round the blocked
# margin after the last repair round, and left it at 243 fF and 1.9 ns of slew at ss.
set blockages {}
if {[info exists ::env(ECO_EDGE_CLEARANCE)]} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set margin [expr {round($::env(ECO_EDGE_CLEARANCE) * [$block getDbUnitsPerMicron])}]
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    lappend blockages [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] \
      [expr {[$die xMin] + $margin}] [$die yMax]]
    lappend blockages [odb::dbObstruction_create $block $layer [expr {[$die xMax] - $margin}] [$die yMin] \
      [$die xMax] [$die yMax]]
  }
  puts "eco_repair: met1 to met4 blocked within $::env(ECO_EDGE_CLEARANCE) um of the west and east edges"
}

# Guides for the nets without wires only. The incremental global route is left out, because its end stopped with a
# segmentation fault once on this slice.
global_route -congestion_iterations 5 -allow_congestion

# DETAILED ROUTE
set route_args [list -output_drc $reports/5_eco_repair_${round}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas -iterations 5 -ratio_margin 30 -diode_only -allow_congestion]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_eco_repair_${round}_antennas.log
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

set added 0
set resized 0
foreach name [dict keys $changed] {
  if {[dict exists $before $name]} { incr resized } else { incr added }
}
set record [open $reports/eco_repair_$round.txt w]
puts $record "eco: repair round $round added $added cells and resized $resized, nets routed again $rerouted"
close $record
puts [exec cat $reports/eco_repair_$round.txt]

write_db $::env(ECO_OUTPUT)
