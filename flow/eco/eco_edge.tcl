# EDGE CLEARANCE OF THE CHANGED SLICE
# The frozen slice keeps every wire at least ECO_EDGE_CLEARANCE (0.99 um) inside its west and east edges: its
# abstract's obstructions end there, and the top routes its own wires beside the slice on that promise, down to
# 0.3 um from the slice's edge. The ECO routes every signal net of the slice again, and its router put wires of 11
# nets into that margin (run E3, the left one at x = 0.16 um). With the changed slice's abstract the top then broke
# spacing on met1 to met4 at slice 3's east edge, and the merged GDS shorted there. This stage blocks the margins
# on met1 to met4, routes the nets that reach into them again, and fails if any wire is left there.
set reports $::env(ECO_REPORTS)
set clearance $::env(ECO_EDGE_CLEARANCE)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] + round($clearance * $dbu)}]
set east [expr {[$die xMax] - round($clearance * $dbu)}]

# Nets with any wire or via shape outside [west, east]
proc nets_in_margins {block west east} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set box [$piece cget -shape]
        if {[$box xMin] < $west || [$box xMax] > $east} { set hit 1; break }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

set nets [nets_in_margins $block $west $east]
puts "eco_edge: [llength $nets] nets with wires within $clearance um of the west or east edge"
foreach net $nets { puts "eco_edge: [$net getName]" }

if {[llength $nets]} {
  # BLOCK THE MARGINS
  set blockages {}
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    lappend blockages [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $west [$die yMax]]
    lappend blockages [odb::dbObstruction_create $block $layer $east [$die yMin] [$die xMax] [$die yMax]]
  }

  # ROUTE THOSE NETS AGAIN
  # As in the repair rounds: fillers out, global guides for the nets without wires, then detailed routing and
  # antenna diodes
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  remove_fillers
  set_routing_layers -signal met1-met4 -clock met3-met4
  source $::env(SLICE_FLOW_DIR)/pre_global_route.tcl
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  global_route -congestion_iterations 5 -allow_congestion
  set route_args [list -output_drc $reports/5_eco_edge_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  if {[repair_antennas -iterations 5 -ratio_margin 30 -diode_only -allow_congestion]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/5_eco_edge_antennas.log
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

  # FILL
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_placement -verbose
}

set left [nets_in_margins $block $west $east]
set record [open $reports/eco_edge.txt w]
puts $record "eco: edge clearance $clearance um, nets routed again [llength $nets], nets left in the margins [llength $left]"
close $record
puts [exec cat $reports/eco_edge.txt]
if {[llength $left]} {
  error "eco_edge: [llength $left] nets still have wires in the margins, first [[lindex $left 0] getName]"
}
write_db $::env(ECO_OUTPUT)
