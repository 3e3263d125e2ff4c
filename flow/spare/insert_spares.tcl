# Spare cells for later metal-only changes, placed in the fill space of a routed database. Groups stand on a
# regular grid over the standard-cell area, and a group is added beside any register that is left farther than
# SPARE_REACH from every group. No other cell moves. Inputs are tied through conb_1 cells, outputs stay open.
set reports $::env(SPARE_REPORTS)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]

# GROUP MIX
# Small combinational fixes and a few registers, in drive strengths that can drive a local net. Every input is
# tied low or high through the group's own tie cells, at most 14 loads on each tie output.
set mix {
  inv_2 inv_2 buf_4 nand2_2 nand2_2 nand3_2 nand4_2 nand4_2 nor2_2 nor2_2 nor3_2 nor4_2
  a21oi_2 o21ai_2 a22oi_2 o22ai_2 xor2_2 mux2_2 dfxtp_2 dfrtp_2
}
# Mixes separated by | take turns from group to group, for a level whose reach needs many small groups
set mixes [list $mix]
if {[info exists ::env(SPARE_MIX)]} { set mixes [split $::env(SPARE_MIX) |] }
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set tie_loads 14

# FREE SPACE
# Runs of abutting fill cells in each row, as [row x_start x_end]
set fill_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "sky130_fd_sc_hd__fill_*" [$master getName]] || [string match "sky130_fd_sc_hd__decap_*" [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box yMax] [$row getOrient] [$row getSite]]
}
set site_width [[$tie_master getSite] getWidth]
set spans [dict create]
set fills [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict lappend fills [$box yMin] $inst
}
set free {}
foreach y [lsort -integer [dict keys $spans]] {
  if {![dict exists $rows $y]} { error "insert_spares: fill at y $y lies on no row" }
  set start -1
  set end -1
  foreach span [lsort -integer -index 0 [dict get $spans $y]] {
    lassign $span x0 x1
    if {$x0 == $end} { set end $x1; continue }
    if {$start >= 0} { lappend free [list $y $start $end] }
    set start $x0
    set end $x1
  }
  if {$start >= 0} { lappend free [list $y $start $end] }
}
puts "insert_spares: [llength $free] runs of fill in [dict size $spans] rows"

# Nearest place for a cell of the given width to a point, as [index x y distance]
proc nearest_place {free width cx cy} {
  set best {}
  set best_distance -1
  set index 0
  foreach run $free {
    lassign $run y x0 x1
    if {$x1 - $x0 >= $width} {
      set x [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
      set distance [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $index $x $y $distance]
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# GRID
set core [$block getCoreArea]
set centres {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set place [nearest_place $free [expr {10 * $site_width}] $x $y]
    if {$place eq "" || [lindex $place 3] > $pitch_x / 2 + $pitch_y / 2} continue
    lappend centres [list [lindex $place 1] [lindex $place 2]]
  }
}
puts "insert_spares: [llength $centres] grid points over standard-cell area"

# REACH
# A register farther than the reach from every group gets a group at the free place nearest to it
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match "spare_*" [$inst getName]]} {
    lappend registers [$inst getLocation]
  }
}
proc farthest_register {registers centres} {
  set worst {}
  set worst_distance -1
  foreach location $registers {
    lassign $location x y
    set nearest -1
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $location
    }
  }
  return [list $worst $worst_distance]
}
set grid_groups [llength $centres]
while 1 {
  lassign [farthest_register $registers $centres] location distance
  if {$distance <= $reach} break
  set place [nearest_place $free [expr {10 * $site_width}] {*}$location]
  lappend centres [list [lindex $place 1] [lindex $place 2]]
}
puts "insert_spares: [expr {[llength $centres] - $grid_groups}] groups added for reach, [llength $centres] in all"
if {[info exists ::env(SPARE_DRY_RUN)]} {
  puts "insert_spares: dry run, [llength $centres] groups of [join [lmap mix $mixes {llength $mix}] { or }] spares and their tie cells"
  exit
}

# PLACEMENT
# Widest cells first, each at the free place nearest to its group's point. A tie cell keeps one free site on
# each side, since conb_1 abutting some cells breaks npc.2.
set placed {}
set group 0
foreach centre $centres {
  lassign $centre cx cy
  set cells {}
  foreach name [lindex $mixes [expr {$group % [llength $mixes]}]] {
    lappend cells [list $name [$db findMaster sky130_fd_sc_hd__$name]]
  }
  set tie_count [expr {0}]
  set pins 0
  foreach cell $cells {
    foreach mterm [[lindex $cell 1] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr pins }
    }
  }
  set tie_count [expr {($pins + 2 * $tie_loads - 1) / (2 * $tie_loads)}]
  for {set t 0} {$t < $tie_count} {incr t} { lappend cells [list tie$t $tie_master] }
  set cells [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells]
  set members {}
  set index 0
  foreach cell $cells {
    lassign $cell name master
    set tie [string match "tie*" $name]
    set width [expr {[$master getWidth] + ($tie ? 2 * $site_width : 0)}]
    set place [nearest_place $free $width $cx $cy]
    if {$place eq ""} { error "insert_spares: no free place for $name of group $group" }
    lassign $place run x y
    lassign [lindex $free $run] run_y x0 x1
    set free [lreplace $free $run $run]
    if {$x > $x0} { lappend free [list $y $x0 $x] }
    if {$x + $width < $x1} { lappend free [list $y [expr {$x + $width}] $x1] }
    if {$tie} {
      set inst_name spare_tie_${group}_[string range $name 3 end]
      set x [expr {$x + $site_width}]
    } else {
      set inst_name spare_${group}_${index}_$name
      incr index
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [lindex [dict get $rows $y] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend members $inst
  }
  lappend placed [list $group $members]
  incr group
}

# FILL UNDER THE SPARES
# Fill cells that a spare overlaps come out, and the sites left over are filled again after routing
set taken [dict create]
foreach entry $placed {
  foreach inst [lindex $entry 1] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set removed 0
foreach y [dict keys $taken] {
  foreach fill [dict get $fills $y] {
    set box [$fill getBBox]
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
        odb::dbInst_destroy $fill
        incr removed
        break
      }
    }
  }
}
puts "insert_spares: $removed fill cells removed"

# TIES
# Flip-flop pins go to the low outputs, so that a spare register is held (dfrtp in reset, dfxtp with its clock
# low) and never toggles. The clock pins are tied rather than joined to the tree, which keeps the tree and its
# sinks as built; a fix that uses a spare register joins its CLK to the nearest leaf net.
set spares 0
set ties 0
foreach entry $placed {
  lassign $entry group members
  set low {}
  set high {}
  foreach inst $members {
    if {![string match "spare_tie_*" [$inst getName]]} continue
    set lo_net [odb::dbNet_create $block [$inst getName]_lo]
    set hi_net [odb::dbNet_create $block [$inst getName]_hi]
    [$inst findITerm LO] connect $lo_net
    [$inst findITerm HI] connect $hi_net
    lappend low [list $lo_net 0]
    lappend high [list $hi_net 0]
    incr ties
  }
  set outputs [concat $low $high]
  foreach inst $members {
    if {[string match "spare_tie_*" [$inst getName]]} continue
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set choice -1
      set fewest 1000
      set index 0
      foreach output $outputs {
        set is_low [expr {$index < [llength $low]}]
        if {(!$sequential || $is_low) && [lindex $output 1] < $fewest} {
          set choice $index
          set fewest [lindex $output 1]
        }
        incr index
      }
      if {$fewest >= $tie_loads} { error "insert_spares: tie outputs of group $group are full" }
      lassign [lindex $outputs $choice] net loads
      $iterm connect $net
      lset outputs $choice [list $net [expr {$loads + 1}]]
    }
    incr spares
  }
}

# Power pins first, because global_connect skips a dont_touch instance (ODB-0383)
global_connect
foreach entry $placed {
  foreach inst [lindex $entry 1] { $inst setDoNotTouch 1 }
}
puts "insert_spares: $spares spare cells in [llength $placed] groups, $ties tie cells"

# ROUTING
set_routing_layers -signal $::env(SPARE_SIGNAL_LAYERS) -clock $::env(SPARE_CLOCK_LAYERS)
source $::env(SPARE_PRE_GLOBAL_ROUTE)
set blockages {}
if {[info exists ::env(SPARE_EDGE_CLEARANCE)]} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set margin [expr {round($::env(SPARE_EDGE_CLEARANCE) * $dbu)}]
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    lappend blockages [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] \
      [expr {[$die xMin] + $margin}] [$die yMax]]
    lappend blockages [odb::dbObstruction_create $block $layer [expr {[$die xMax] - $margin}] [$die yMin] \
      [$die xMax] [$die yMax]]
  }
}

# As in the repair rounds, guides only for the nets without wires, then detailed routing
global_route -congestion_iterations 5 -allow_congestion
set route_args [list -output_drc $reports/spare_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Routing the tie nets moves wires of nearby nets too, which broke the met2 antenna rule on two top nets. Jumpers
# can't be added once the nets are routed in detail, so diodes go into the free sites beside the gates, as in the
# flow's own step after detailed routing.
if {[repair_antennas -iterations 1]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/spare_antennas.log
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# FILL
filler_placement -prefix SPARE_FILL_ {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# RECORD
set record [open $reports/spares.tsv w]
puts $record "group\tinstance\tcell\tx_um\ty_um"
set distances {}
foreach entry $placed {
  lassign $entry group members
  foreach inst $members {
    lassign [$inst getLocation] x y
    puts $record [format "%d\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $record
lassign [farthest_register $registers $centres] location distance
puts [format "insert_spares: farthest register %.1f um from a group's point" [expr {$distance / $dbu}]]
write_db $::env(SPARE_DB_OUT)
