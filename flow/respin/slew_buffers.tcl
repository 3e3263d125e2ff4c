# Base-layer change on the metal-only slice: each net over the slew limit at ss gets a buffer beside its driver,
# which takes the net's loads beyond RESPIN_REACH um. The buffer goes in place of fill, no other cell moves, and
# only the changed nets are routed again.
set reports $::env(RESPIN_REPORTS)
read_db $::env(RESPIN_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS
# Named in the list that flow/respin/slew_nets.tcl writes, with its worst pin, slew and limit. A name that
# matches no net stops the stage.
set nets [dict create]
set list [open $::env(RESPIN_NETS)]
while {[gets $list line] >= 0} {
  set name [lindex [split $line \t] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "respin: no net $name" }
  dict set nets $name $net
}
close $list
if {![dict size $nets]} { error "respin: no net to change" }
puts "respin: [dict size $nets] nets to change"

# GEOMETRY
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

# FILL RUNS
# Abutting fill cells of one row, as {x_min x_max y orient cells}, sorted by x
set fill_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
proc fill_runs {} {
  set runs {}
  dict for {y cells} $::fill_cells {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {[llength $run] && [lindex $run 1] == $x_min} {
        lset run 1 $x_max
        lset run 4 [concat [lindex $run 4] [list $inst]]
        continue
      }
      if {[llength $run]} { lappend runs $run }
      set run [list $x_min $x_max $y [$inst getOrient] [list $inst]]
    }
    if {[llength $run]} { lappend runs $run }
  }
  return $runs
}

# The site nearest a point in any run of fill wide enough for the master
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_x [lindex [$first_row getOrigin] 0]
proc fill_site {point width} {
  lassign $point target_x target_y
  set best ""
  foreach run [fill_runs] {
    lassign $run x_min x_max y orient cells
    if {$x_max - $x_min < $width} continue
    set x [expr {$target_x - $width / 2}]
    set x [expr {max($x_min, min($x, $x_max - $width))}]
    set x [expr {$::row_x + (($x - $::row_x) / $::site_width) * $::site_width}]
    if {$x < $x_min} { incr x $::site_width }
    if {$x + $width > $x_max} continue
    set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $x $y $orient $cells]
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "respin: no fill run is wide enough near [microns $target_x] [microns $target_y]" }
  return $best
}

# Fill cells under the new cell give way, and what they leave beside it is filled again
set fill_masters {}
foreach width {8 4 2 1} {
  lappend fill_masters [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$width]
}
set removed_fill {}
set added_fill {}
proc fill_gap {x_min x_max y orient} {
  while {$x_min < $x_max} {
    foreach master $::fill_masters {
      if {[$master getWidth] <= $x_max - $x_min} break
    }
    set name "respin_fill_[llength $::added_fill]"
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x_min $y
    $inst setPlacementStatus PLACED
    lappend ::added_fill $name
    dict lappend ::fill_cells $y [list $x_min [expr {$x_min + [$master getWidth]}] $inst]
    incr x_min [$master getWidth]
  }
}
proc place_in_fill {inst point} {
  set width [[$inst getMaster] getWidth]
  lassign [fill_site $point $width] x y orient cells
  set x_max [expr {$x + $width}]
  foreach fill $cells {
    lassign [$fill getLocation] fill_x
    set fill_end [expr {$fill_x + [[$fill getMaster] getWidth]}]
    if {$fill_end <= $x || $fill_x >= $x_max} continue
    set orient [$fill getOrient]
    lappend ::removed_fill [$fill getName]
    set row [dict get $::fill_cells $y]
    dict set ::fill_cells $y [lsearch -all -inline -not -index 2 -exact $row $fill]
    odb::dbInst_destroy $fill
    if {$fill_x < $x} { fill_gap $fill_x $x $y $orient }
    if {$fill_end > $x_max} { fill_gap $x_max $fill_end $y $orient }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SUPPLIES
# Rails reach a new cell by abutment, and its supply pins join the slice's supply nets as the grid's rules do
set supplies [dict create VPWR VPWR VPB VPWR VGND VGND VNB VGND]
proc connect_supplies {inst} {
  dict for {pin name} $::supplies {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "respin: the slice has no supply net $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "respin: [$inst getName] has no pin $pin" }
    $iterm connect $net
  }
}

# BUFFERS
# Loads within the reach stay on the register, so that the logic beside it keeps its path, and the buffer
# beside the register drives the long wire to the rest
set reach [expr {round($::env(RESPIN_REACH) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(RESPIN_BUFFER)]
if {$buffer_master eq "NULL"} { error "respin: no master $::env(RESPIN_BUFFER)" }
set touched {}
set record [open $reports/respin.tsv w]
puts $record "net\tdriver\tbuffer\tcell\tx_um\ty_um\torient\tnew_net\tloads_moved"
set index 0
foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { error "respin: $name has no cell driver, or meets a port" }
  set origin [centre [$driver getInst]]

  set far {}
  set farthest ""
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    if {$distance > $reach} { lappend far $iterm }
    if {$farthest eq "" || $distance > $farthest_distance} {
      set farthest $iterm
      set farthest_distance $distance
    }
  }
  if {![llength $far]} { set far [list $farthest] }

  set buffer [odb::dbInst_create $block $buffer_master "respin_slew_$index"]
  set output [odb::dbNet_create $block "respin_slew_net_$index"]
  place_in_fill $buffer $origin
  connect_supplies $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set moved {}
  foreach iterm $far {
    set inst [$iterm getInst]
    set hold [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $hold
    lappend moved "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  lassign [$buffer getLocation] x y
  puts "respin: $name from [[$driver getInst] getName] takes [$buffer getName] at [microns $x] [microns $y] for [llength $moved] of [llength $loads] loads"
  puts $record [join [list $name [[$driver getInst] getName] [$buffer getName] [$buffer_master getName] \
    [microns $x] [microns $y] [$buffer getOrient] [$output getName] [join $moved " "]] \t]
  lappend touched $net $output
  incr index
}
close $record

set record [open $reports/respin_fill.tsv w]
puts $record "fill\tchange"
foreach name $removed_fill { puts $record "$name\tremoved" }
foreach name $added_fill { puts $record "$name\tadded" }
close $record
puts "respin: [llength $removed_fill] fill cells removed, [llength $added_fill] added"
check_placement -verbose

# ROUTING
# The changed nets lose their wires and are routed again, with the slice's edge margins blocked as in the
# metal-only change
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(RESPIN_PRE_GLOBAL_ROUTE)
set tech [ord::get_db_tech]
set die [$block getDieArea]
set margin [expr {round($::env(RESPIN_EDGE_CLEARANCE) * $dbu)}]
set blockages {}
foreach name {met1 met2 met3 met4} {
  set layer [$tech findLayer $name]
  lappend blockages [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] \
    [expr {[$die xMin] + $margin}] [$die yMax]]
  lappend blockages [odb::dbObstruction_create $block $layer [expr {[$die xMax] - $margin}] [$die yMin] \
    [$die xMax] [$die yMax]]
}
proc route {} {
  global_route -congestion_iterations 5 -allow_congestion
  detailed_route -output_drc $::reports/respin_drc.rpt -droute_end_iter 64 -verbose 1
}
route

# ANTENNAS
# A changed net that breaks the rule is routed again, up to twice, and one that still does is left to the
# sign-off's antenna check
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $reports/respin_antenna_$round.log
  set failing {}
  set report [open $reports/respin_antenna_$round.log]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} { lappend failing $name }
  }
  close $report
  puts "respin: [llength $failing] nets break the antenna rule after routing round [expr {$round + 1}]"
  if {![llength $failing] || $round == 2} break
  foreach name [lsort -unique $failing] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  route
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

write_db $::env(RESPIN_DB_OUT)
