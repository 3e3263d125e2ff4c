# Antenna repair of the metal-only change without new cells. A net that breaks the rule is first routed again,
# up to twice, since another route of the same net often passes; one that still breaks it gets the input of a
# free spare within 60 um of its failing pin as added gate area, and is routed again. A farther spare would
# put a long branch on a weak driver (run M8's first antenna stage took loads 100 to 190 um away and broke the
# slew limit on 22 pins), so a net without one near is left to the sign-off's antenna check.
set reports $::env(METAL_REPORTS)
read_db $::env(METAL_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# VIOLATIONS
proc violations {file} {
  check_antennas -report_file $file
  set found {}
  set net ""
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\w+) } $line -> name pin] && $net ne ""} {
      lappend found [list $net [string map {\\ {}} $name] $pin]
      set net ""
    }
  }
  close $report
  return $found
}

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
proc route_again {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -congestion_iterations 5 -allow_congestion
  detailed_route -output_drc $::reports/metal_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}

# ROUTES AGAIN
set violations [violations $reports/metal_antennas_before.log]
puts "metal_antenna: [llength $violations] nets break the antenna rule"
for {set round 1} {$round <= 2 && [llength $violations]} {incr round} {
  set names [lsort -unique [lmap violation $violations {lindex $violation 0}]]
  route_again $names
  set violations [violations $reports/metal_antennas_round$round.log]
  puts "metal_antenna: [llength $violations] nets break the antenna rule after routing [llength $names] again"
}

# FREE SPARES
# Free means the output is open and every input is still on a tie net. A spare that serves as antenna load keeps
# its output open, so the second condition tells it apart.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "OUTPUT" && $net ne "NULL"} { return 0 }
    if {$type eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" &&
        ![string match spare_tie_* [$net getName]]} { return 0 }
  }
  return 1
}

# Any free combinational spare serves: the nearest one to the failing pin, since the wire to a far spare slows
# the net that it mends (in M4 the nearest inverter, NAND2, NOR2 or buffer lay 108 to 182 um away, and a
# mapped register's D gate lost 0.6 ns to it). Its A input, or the first data input, takes the net.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
  if {[[$inst getMaster] isSequential] || ![is_free $inst]} continue
  lappend candidates $inst
}
proc load_pin {inst} {
  if {[$inst findITerm A] ne "NULL"} { return A }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { return [$mterm getName] }
  }
  error "metal_antenna: [$inst getName] has no input"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LOADS
set load_reach [expr {60 * $dbu}]
set touched [dict create]
set record [open $reports/metal_antenna.tsv w]
puts $record "net\tfailing_pin\tspare\tcell\tpin\tdistance_um"
foreach violation $violations {
  lassign $violation net_name sink pin
  if {![dict exists $instances $sink]} { error "metal_antenna: no instance $sink" }
  lassign [centre [dict get $instances $sink]] x y
  set best ""
  set nearest 0
  foreach inst $candidates {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $inst
      set nearest $distance
    }
  }
  if {$best eq "" || $nearest > $load_reach} {
    puts "metal_antenna: $net_name left over, no free spare within 60 um of $sink/$pin"
    continue
  }
  set candidates [lsearch -all -inline -not -exact $candidates $best]

  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "metal_antenna: no net $net_name" }
  set pin_name [load_pin $best]
  set input [$best findITerm $pin_name]
  set tie [$input getNet]
  $best setDoNotTouch 0
  $input disconnect
  $input connect $net
  $best setDoNotTouch 1
  dict set touched $net_name 1
  if {$tie ne "NULL"} { dict set touched [$tie getName] 1 }
  puts $record [format "%s\t%s/%s\t%s\t%s\t%s\t%.1f" $net_name $sink $pin [$best getName] \
    [[$best getMaster] getName] $pin_name [expr {double($nearest) / $dbu}]]
}
close $record

# A tie net whose last load became antenna gate area keeps only its tie output: such a net is taken away, since a
# net with one pin gets no route guide (DRT-0222)
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![string match spare_tie_* $name] || [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
  }
  odb::dbNet_destroy $net
  dict unset touched $name
  puts "metal_antenna: tie net $name left without loads and taken away"
}
if {[dict size $touched]} { route_again [dict keys $touched] }
puts "metal_antenna: [dict size $touched] nets routed again with loads"
check_antennas -report_file $reports/metal_antennas.log
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
write_db $::env(METAL_DB_OUT)
