set level $::env(LEVEL_NAME)
foreach library $::env(LEVEL_LIBERTY) { read_liberty $library }
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# UTILIZATION
# Standard cells against the core less the macros in it, with fill and decap left out
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {__(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "LEVEL utilization %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# CLOCK
if {$::env(LEVEL_CLOCKED)} {
  set ::clock_tree_built 1
  set clock_period 13.333
  set scan_enable 0
  source constraints/$level.sdc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  report_worst_slack -max

  proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { error "level checks: no clock arrival at [get_full_name $pin]" }
    return [expr {[$path arrival] * 1e9}]
  }

  # Macros' clock pins are left out, as the slice and the SRAMs have timing checks that count them as registers.
  # Spare flops whose clock pin is open or on a spare tie net are left out too, because they would count with a
  # zero arrival. A spare that a metal change has clocked counts like any other register.
  set arrivals {}
  set idle_spares 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set clock_net [[sta::sta_to_db_pin $pin] getNet]
    if {[regexp {^spare_\d+_\d+_} [$inst getName]] \
        && ($clock_net eq "NULL" || [string match "spare_tie_*" [$clock_net getName]])} {
      incr idle_spares
      continue
    }
    lappend arrivals [arrival $pin]
  }
  if {![llength $arrivals]} { error "level checks: no register clock pins" }
  puts [format "LEVEL insertion %d %.4f %.4f %.4f" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  if {$idle_spares} { puts "LEVEL idle_spares $idle_spares" }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "macropixel_slice"} {
      puts [format "LEVEL slice_clock %s %.4f" [$inst getName] [arrival [sta::find_pin [$inst getName]/clk]]]
    }
  }
}

# PINS
# Box and layer of each port, of each pin of the slice abstract, and of each pin of a slice copy
proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts "LEVEL die [box_text [$block getDieArea]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    puts "PIN [$bterm getName] 0 - - - - -"
    continue
  }
  set box [lindex $boxes 0]
  puts "PIN [$bterm getName] [llength $boxes] [[$box getTechLayer] getName] [box_text $box]"
}

set abstract_done 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "macropixel_slice"} continue
  if {!$abstract_done} {
    puts "LEVEL abstract [um [$master getWidth]] [um [$master getHeight]]"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set geometry [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $geometry] != 1} {
      puts "SLICE [$inst getName] [$mterm getName] [llength $geometry] - - - - -"
      continue
    }
    set layer [[[lindex $geometry 0] getTechLayer] getName]
    puts "SLICE [$inst getName] [$mterm getName] 1 $layer [box_text [$iterm getBBox]]"
    if {!$abstract_done} { puts "ABSTRACT [$mterm getName] $layer [box_text [lindex $geometry 0]]" }
  }
  set abstract_done 1
}
puts "LEVEL done"
