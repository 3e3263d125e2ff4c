# Metal-only change, second stage: where the spare choice had to put a term or a NOR of the overflow AND in a lower
# row of groups, the long nets down to it break the slew limit at ss, since a code register or a NAND4 drives
# them. Free spares of the top row, left over by the choice, take such logic back up where they lie near: a
# two-bit term becomes the inverted AND2 of a MUX2, and two top-row terms of a lower NOR meet first in a NOR2
# whose inverter then drives the long net. No cell is added, removed or moved.
set reports $::env(METAL_REPORTS)
read_db $::env(METAL_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {point inst} {
  lassign [centre $inst] x y
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

proc group_of {inst} {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} { return -1 }
  return $group
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "metal_slew: [$net getName] has no driver"
}

# FREE SPARES
# Free means the output is open and every input is on a tie net. Groups stand in rows of five, counted from the
# south, so the top row holds the largest group numbers.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} { return 0 }
    if {[$mterm getIoType] eq "INPUT" && $net ne "NULL" && ![string match spare_tie_* [$net getName]]} { return 0 }
  }
  return 1
}
set top_row 0
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+_\w+$} [$inst getName] -> group]} continue
  set top_row [expr {max($top_row, $group / 5)}]
  lappend spares $inst
}
set free {}
foreach inst $spares {
  if {[group_of $inst] / 5 == $top_row && [is_free $inst]} { lappend free $inst }
}
puts "metal_slew: [llength $free] free spares in the top row of groups"

proc take {cells point reach} {
  set best ""
  foreach inst $::free {
    set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    if {[lsearch -exact $cells $cell] < 0} continue
    set value [distance $point $inst]
    if {$value <= $reach && ($best eq "" || $value < $best_value)} { set best $inst; set best_value $value }
  }
  if {$best ne ""} { set ::free [lsearch -all -inline -not -exact $::free $best] }
  return $best
}

# RECONNECTION
set touched [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_slew: [$inst getName] has no pin $pin" }
  set hold [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  $inst setDoNotTouch $hold
}

# The group's tie net of a level, made again on its tie cell if the change took it away
proc tie_net {inst level} {
  set group [group_of $inst]
  set suffix [expr {$level ? "hi" : "lo"}]
  set pin [expr {$level ? "HI" : "LO"}]
  foreach tie [$::block getInsts] {
    if {![regexp "^spare_tie_${group}_\\d+\$" [$tie getName]]} continue
    set net [[$tie findITerm $pin] getNet]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create $::block "[$tie getName]_$suffix"]
    connect $tie $pin $net
    return $net
  }
  error "metal_slew: group $group has no tie cell"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "metal_slew: net $name exists" }
  return $net
}

# An inverter beside a point, from a free inv_2 or an XOR2 with one input high, which can drive the long net down
# to the lower row
proc inverter {point} {
  return [take {inv_2 xor2_2} $point [expr {30 * $::dbu}]]
}

proc invert {inst input output} {
  connect $inst A $input
  if {[$inst findITerm B] ne "NULL"} {
    connect $inst B [tie_net $inst 1]
    connect $inst X $output
  } else {
    connect $inst Y $output
  }
}

# A spare that the change no longer uses goes back to its group's ties
proc release {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} { connect $inst [$mterm getName] NULL; continue }
    connect $inst [$mterm getName] [tie_net $inst 0]
  }
}

set record [open $reports/metal_slew.tsv w]
puts $record "net\told_driver\tnew_cells"
set reach [expr {120 * $dbu}]

# TERMS
# A two-bit term in a lower row: a MUX2 with S on one bit, A1 on the other and A0 low gives their AND, and an
# inverter beside it drives the term net. The terms that lie farthest from their bits go first.
set candidates {}
foreach net [$block getNets] {
  if {![regexp {^metal_overflow_(\d+)_term\d+$} [$net getName]]} continue
  set old [driver $net]
  if {[group_of $old] / 5 == $top_row} continue
  set bits {}
  foreach iterm [$old getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![string match spare_tie_* [$input getName]]} { lappend bits $input }
  }
  if {[llength $bits] != 2} continue
  lassign [centre [driver [lindex $bits 0]]] x0 y0
  lassign [centre [driver [lindex $bits 1]]] x1 y1
  set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend candidates [list [distance $point $old] $net $old $bits $point]
}
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
  lassign $candidate span net old bits point
  set mux [take {mux2_2} $point $reach]
  if {$mux eq ""} continue
  set inv [inverter [centre $mux]]
  if {$inv eq ""} {
    lappend free $mux
    continue
  }
  release $old
  set and [new_net "[$net getName]_and"]
  connect $mux S [lindex $bits 0]
  connect $mux A1 [lindex $bits 1]
  connect $mux A0 [tie_net $mux 0]
  connect $mux X $and
  invert $inv $and $net
  puts "metal_slew: [$net getName] from [$old getName] to [$mux getName] and [$inv getName]"
  puts $record "[$net getName]\t[$old getName]\t[$mux getName] [$inv getName]"
}

# NORS
# A NOR of the AND in a lower row with two or more inputs from top-row terms: the two that lie nearest each other
# meet in a free NOR2 beside them, whose inverter drives the NOR's first of their inputs, and the second is tied
# low
foreach net [$block getNets] {
  if {![regexp {^metal_overflow_(\d+)_(overflow|far)$} [$net getName]]} continue
  set nor [driver $net]
  if {[group_of $nor] / 5 == $top_row} continue
  set upper {}
  foreach iterm [$nor getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL" || ![string match metal_overflow_*_term* [$input getName]]} continue
    if {[group_of [driver $input]] / 5 == $top_row} { lappend upper $iterm }
  }
  if {[llength $upper] < 2} continue
  set pairs {}
  foreach first $upper {
    foreach second $upper {
      if {[string compare [[$first getMTerm] getName] [[$second getMTerm] getName]] >= 0} continue
      lassign [centre [driver [$first getNet]]] x0 y0
      lassign [centre [driver [$second getNet]]] x1 y1
      lappend pairs [list [expr {abs($x0 - $x1) + abs($y0 - $y1)}] $first $second]
    }
  }
  lassign [lindex [lsort -integer -index 0 $pairs] 0] span first second
  lassign [centre [driver [$first getNet]]] x0 y0
  lassign [centre [driver [$second getNet]]] x1 y1
  set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set nor2 [take {nor2_2} $point [expr {40 * $dbu}]]
  if {$nor2 eq ""} continue
  set inv [inverter [centre $nor2]]
  if {$inv eq ""} {
    lappend free $nor2
    continue
  }
  set first_net [$first getNet]
  set second_net [$second getNet]
  set either_n [new_net "[$net getName]_upper_n"]
  set either [new_net "[$net getName]_upper"]
  connect $nor2 A $first_net
  connect $nor2 B $second_net
  connect $nor2 Y $either_n
  invert $inv $either_n $either
  connect $nor [[$first getMTerm] getName] $either
  connect $nor [[$second getMTerm] getName] [tie_net $nor 0]
  puts "metal_slew: [$net getName] takes [$first_net getName] and [$second_net getName] through [$nor2 getName] and [$inv getName]"
  puts $record "[$net getName]\t[$nor getName]\t[$nor2 getName] [$inv getName]"
}
close $record

# WIRES
# A tie net left with its tie output alone is taken away, since a net with one pin gets no route guide (DRT-0222)
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![string match spare_tie_* $name]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
  }
  odb::dbNet_destroy $net
  dict unset touched $name
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal_slew: [dict size $touched] nets routed again"

# ROUTING
# As in the change itself, with the slice's edge margins blocked
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS) -clock $::env(METAL_CLOCK_LAYERS)
source $::env(METAL_PRE_GLOBAL_ROUTE)
set blockages {}
if {[info exists ::env(METAL_EDGE_CLEARANCE)]} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set margin [expr {round($::env(METAL_EDGE_CLEARANCE) * $dbu)}]
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    lappend blockages [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] \
      [expr {[$die xMin] + $margin}] [$die yMax]]
    lappend blockages [odb::dbObstruction_create $block $layer [expr {[$die xMax] - $margin}] [$die yMin] \
      [$die xMax] [$die yMax]]
  }
}
global_route -congestion_iterations 5 -allow_congestion
detailed_route -output_drc $reports/metal_slew_drc.rpt -droute_end_iter 64 -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
write_db $::env(METAL_DB_OUT)
