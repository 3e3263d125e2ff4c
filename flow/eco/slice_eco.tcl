set frozen $::env(ECO_FROZEN)
set reports $::env(ECO_REPORTS)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# FROZEN DATABASE
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $frozen/5_route.odb
read_sdc $frozen/5_route.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(SLICE_FLOW_DIR)/pre_global_route.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
  }
  return [expr {$area / [$block getDbUnitsPerMicron] ** 2}]
}
# The next scan flop down a chain, through the hold buffers on the link
proc next_flop {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 6 && [llength $queue]} {incr depth} {
    set later {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        if {[$inst findITerm X] ne "NULL" && [$inst findITerm B] eq "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend later [[$inst findITerm X] getNet]
        }
      }
    }
    set queue $later
  }
  return ""
}

proc chain_length {block port} {
  set net [[$block findBTerm $port] getNet]
  set seen [dict create]
  while {[set flop [next_flop $net]] ne "" && ![dict exists $seen [$flop getName]]} {
    dict set seen [$flop getName] 1
    set net [[$flop findITerm Q] getNet]
  }
  return [dict size $seen]
}

set chains_before [lmap chain {0 1 2 3} { chain_length $block scan_in\[$chain\] }]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2}]
set before_area [cell_area $block]
set frozen_place [dict create]
foreach inst [$block getInsts] {
  dict set frozen_place [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# NET REFERENCES
# Every existing net is found before any cell is removed, since the patch names them by a driving pin
source $::env(ECO_PATCH)
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin has no net" }
  return [$iterm getNet]
}

set nets [dict create]
proc resolve {reference} {
  lassign $reference kind first second
  switch $kind {
    new { return [dict get $::nets $first] }
    pin { return [pin_net $first $second] }
    default { error "eco: reference $reference is not handled" }
  }
}

foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 3] {
    lassign $reference kind first
    if {$kind eq "new" && ![dict exists $nets $first]} {
      if {[$block findNet $first] ne "NULL"} { error "eco: net $first exists already" }
      dict set nets $first [odb::dbNet_create $block $first]
    }
  }
}
set resolved [dict create]
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 3] {
    dict set resolved $reference [resolve $reference]
  }
}
foreach endpoint $eco_endpoints {
  dict set resolved [lindex $endpoint 2] [resolve [lindex $endpoint 2]]
}

# NEW CELLS
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    set net [dict get $resolved $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# CHANGED ENDPOINTS
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $resolved $reference]
  touch [dict get $resolved $reference]
}

# DEAD CONES
# Antenna diodes go with the cells whose nets they protected
set removed 0
foreach name $eco_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name to remove" }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
set diodes 0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set driven 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[string match sky130_fd_sc_hd__diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    } else {
      set driven 1
    }
  }
  if {$driven && [llength [$net getITerms]] > [llength $loads]} continue
  foreach diode $loads {
    odb::dbInst_destroy $diode
    incr diodes
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr dropped
}
puts "eco: [llength $added] cells added, $removed removed with $diodes diodes, $dropped nets dropped"

# NEW REGISTERS
# Each NEIGHBOUR flop takes the clock and scan enable of its RECHARGE twin
set new_flops {}
set recharge [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_registers/recharge\\\[(\d+)\\\]} [$inst getName] -> bit]} { dict set recharge $bit $inst }
}
foreach inst $added {
  if {![regexp {^u_registers/neighbour\\\[(\d+)\\\]} [$inst getName] -> bit]} continue
  if {![dict exists $recharge $bit]} { error "eco: no recharge flop for bit $bit" }
  set twin [dict get $recharge $bit]
  foreach pin {CLK SCE} {
    [$inst findITerm $pin] connect [[$twin findITerm $pin] getNet]
  }
  touch [[$twin findITerm CLK] getNet]
  lappend new_flops [list $inst $twin]
}

# PLACEMENT OF NEW CELLS
# Each new gate starts where the patch puts it, beside the registers it reaches, and then moves to the mean of
# the cells that share its nets for a few rounds. Nets over 40 pins are left out, so that a long select or
# enable net does not pull its loads together.
proc neighbours_centre {inst positions} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set others [$net getITerms]
    if {[llength $others] > 40} continue
    foreach other $others {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set name [$peer getName]
      if {[dict exists $positions $name]} {
        lassign [dict get $positions $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {!$count} { return {} }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set positions [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set positions [$inst getName] [$inst getLocation] }
}
foreach cell $eco_cells {
  dict set positions [lindex $cell 0] [lindex $cell 4]
}
set gates {}
foreach inst $added {
  if {[lsearch -exact -index 0 $new_flops $inst] < 0} { lappend gates $inst }
}
foreach pair $new_flops {
  lassign $pair inst twin
  dict set positions [$inst getName] [$twin getLocation]
}
for {set round 0} {$round < 12} {incr round} {
  set next [dict create]
  foreach inst $gates {
    set centre [neighbours_centre $inst $positions]
    if {[llength $centre]} { dict set next [$inst getName] $centre }
  }
  set positions [dict merge $positions $next]
}
foreach inst $added {
  $inst setLocation {*}[dict get $positions [$inst getName]]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# SPREADING
# Left at their neighbours' mean, the new cells packed into hot spots that global routing could not clear
# (17,549 overflows). They are placed again by the global placer in its incremental mode, which places only
# unplaced cells, to a density a little above the slice's own 0.65, while every frozen cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added { $inst setPlacementStatus NONE }
global_placement -incremental -density $::env(ECO_DENSITY) -pad_left 0 -pad_right 0
foreach inst $locked { $inst setPlacementStatus PLACED }

# SCAN CHAINS
# A new flop goes into the chain link whose scan input lies nearest, between that flop and the one before it
foreach pair $new_flops {
  lassign $pair inst twin
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate [$block getInsts] {
    set scd [$candidate findITerm SCD]
    if {$scd eq "NULL" || $candidate eq $inst || [$scd getNet] eq "NULL"} continue
    if {[llength [[$scd getNet] getBTerms]]} continue
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set link [[$best findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $output
  [$inst findITerm SCD] connect $link
  touch $link
  touch $output
  puts "eco: [$inst getName] goes into the chain ahead of [$best getName]"
}

write_verilog $reports/eco_patched.v

# TIMING REPAIR
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Repair buffers count as new cells, and a resized cell is left free to move
set added_names [dict create]
foreach inst $added { dict set added_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added_names $name]} continue
  if {[dict exists $frozen_place $name] && [lindex [dict get $frozen_place $name] 2] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $frozen_place $name]} { lappend added $inst }
  dict set added_names $name 1
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES
# Nets whose pins changed or moved lose their wires and are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# RECORD
set record [open $reports/eco_record.txt w]
set counts [dict create added 0 removed 0 moved 0 resized 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [$inst getName]
  if {![dict exists $frozen_place $name]} {
    dict incr counts added
    puts $record "added $name [$master getName]"
    continue
  }
  lassign [dict get $frozen_place $name] x y master_name
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr counts moved
    puts $record "moved $name"
  }
  if {$master_name ne [$master getName]} {
    dict incr counts resized
    puts $record "resized $name $master_name [$master getName]"
  }
}
foreach name [dict keys $frozen_place] {
  if {[$block findInst $name] ne "NULL"} continue
  set master_name [lindex [dict get $frozen_place $name] 2]
  if {[[$db findMaster $master_name] isFiller]} continue
  dict incr counts removed
  puts $record "removed $name $master_name"
}
set after_area [cell_area $block]
puts $record [format "eco: cells added %d removed %d moved %d resized %d, nets without wires %d" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized] $rerouted]
puts $record [format "eco: cell area %.0f um2 (%.1f%%) before, %.0f um2 (%.1f%%) placed" \
  $before_area [expr {100 * $before_area / $core_area}] $after_area [expr {100 * $after_area / $core_area}]]
foreach chain {0 1 2 3} before $chains_before {
  puts $record "eco: chain $chain has [chain_length $block scan_in\[$chain\]] flops, $before before"
}
close $record
puts [exec grep "^eco:" $reports/eco_record.txt]

write_db $::env(ECO_PLACED)
