set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc new_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  return $found
}

# Buffers that the timing-driven placement kept on a net, up to the next non-buffer loads
proc repair_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(place|wire|split|rebuffer)\d+} [$inst getName]]} continue
      if {![string match sky130_fd_sc_hd__*buf* [[$inst getMaster] getName]]} continue
      lappend found [$inst getName]
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  return $found
}

# Each buffer's loads go back onto its input net, and the buffer and its output net are deleted. The
# resizer's remove_buffers stopped here on the parasitics left from the timing-driven placement (EST-0104).
proc take_off {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Pins cut in two along their wider side until each part has at most count pins within span
proc clusters {pins count span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $count && $width <= $span && $height <= $span} { return [list $pins] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -integer -index $axis [lmap pin $pins { list $pin {*}[lrange [$pin getAvgXY] 1 2] }]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set high [lmap entry [lrange $ordered $half end] { lindex $entry 0 }]
  return [concat [clusters $low $count $span] [clusters $high $count $span]]
}

proc centre_of {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Buffers at least every step along an L from one point to another, horizontal leg at via_y
proc repeaters {name master input from to via_y step} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set points [list [list $from_x $via_y] [list $to_x $via_y] [list $to_x $to_y]]
  set length [expr {abs($via_y - $from_y) + abs($to_x - $from_x) + abs($to_y - $via_y)}]
  set count [expr {int(ceil(double($length) / $step)) - 1}]
  set net $input
  set last [list $from_x $from_y]
  set walked 0
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {double($length) * $index / ($count + 1)}]
    set x $from_x
    set y $from_y
    set left $distance
    foreach point $points {
      lassign $point point_x point_y
      set leg [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$leg >= $left} {
        set fraction [expr {$leg ? $left / $leg : 0}]
        set x [expr {$x + ($point_x - $x) * $fraction}]
        set y [expr {$y + ($point_y - $y) * $fraction}]
        break
      }
      set left [expr {$left - $leg}]
      set x $point_x
      set y $point_y
    }
    set net [new_buffer "${name}_$index" $master $net $x $y]
  }
  return $net
}

# FLOOR POINTS
set columns [dict get $plan columns]
lassign [dict get $plan sram size] sram_width sram_height
set north_y [to_dbu [dict get [lindex $columns 0] north y]]
set south_top [to_dbu [expr {[dict get [lindex $columns 0] south y] + $sram_height}]]
set middle_y [expr {($north_y + $south_top) / 2}]
set channel_y [expr {($north_y + [to_dbu $sram_height] + [to_dbu [dict get $plan slice y]]) / 2}]
set band_x [lmap column $columns { to_dbu [expr {[dict get $column sram_x] + $sram_width / 2}] }]
set east_edge [to_dbu [expr {[dict get [lindex $columns end] sram_x] + $sram_width}]]
set bounds {}
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
  lappend bounds [expr {([lindex $band_x $index] + [lindex $band_x [expr {$index + 1}]]) / 2}]
}
lappend bounds $east_edge

# SCAN ENABLE TREE
# The enable reaches every scan flop, the banks' clock gates and the four slices, about 1,850 pins over the
# whole die. Each band under an SRAM column, and the east logic, gets a trunk buffer in the middle channel. Below
# it, pins are grouped by place into leaves of at most 16 pins within 150 um, and leaves into branches of at
# most 10 within 600 um.
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set branch_master [$db findMaster sky130_fd_sc_hd__buf_8]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_16]
set port_buffer [$block findInst port_buffer_scan_en]
if {$port_buffer eq "NULL"} { error "scan_nets: no scan enable port buffer" }
set stripped [repair_buffers [[$port_buffer findITerm X] getNet]]
take_off $stripped
set enable [[$port_buffer findITerm X] getNet]
puts "scan_nets: [llength $stripped] placement buffers taken off the scan enable"
set pins [sinks_of $enable]
set bands [dict create]
foreach pin $pins {
  lassign [$pin getAvgXY] found x y
  set band [llength $bounds]
  for {set index 0} {$index < [llength $bounds]} {incr index} {
    if {$x < [lindex $bounds $index]} { set band $index; break }
  }
  dict lappend bands $band $pin
}
foreach pin $pins { $pin disconnect }
set east_x [expr {($east_edge + [[$block getCoreArea] xMax]) / 2}]
set trunk $enable
set leaves 0
set branches 0
foreach band [lsort -integer [dict keys $bands]] {
  set x [expr {$band < [llength $band_x] ? [lindex $band_x $band] : $east_x}]
  set trunk [new_buffer scan_enable_trunk$band $trunk_master $trunk $x $middle_y]
  set leaf_outputs {}
  foreach group [clusters [dict get $bands $band] 16 [to_dbu 150.0]] {
    lassign [centre_of $group] leaf_x leaf_y
    set output [new_buffer scan_enable_leaf$leaves $leaf_master $enable $leaf_x $leaf_y]
    foreach pin $group { $pin connect $output }
    lappend leaf_outputs [[$block findInst scan_enable_leaf$leaves] findITerm A]
    incr leaves
  }
  foreach group [clusters $leaf_outputs 10 [to_dbu 600.0]] {
    lassign [centre_of $group] branch_x branch_y
    set output [new_buffer scan_enable_branch$branches $branch_master $trunk $branch_x $branch_y]
    foreach pin $group {
      $pin disconnect
      $pin connect $output
    }
    incr branches
  }
  puts "scan_nets: band $band with [llength $leaf_outputs] leaves, [llength [$trunk getITerms]] pins on its trunk net"
}
puts "scan_nets: scan enable tree of [dict size $bands] trunk buffers, $branches branches, $leaves leaves"

# SLICE SCAN WIRES
# Scan data runs from the west edge to the slices without a register, up to 3 mm. Repeaters every 600 um in
# the channel under the slices keep each wire's antenna ratio and delay down.
set repeater_master [$db findMaster sky130_fd_sc_hd__buf_4]
set step [to_dbu 600.0]
set repeated 0
foreach slice [instances_of [dict get $plan slice master]] {
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Back to the port buffer, through the placement's own buffers
    set chain {}
    if {[string match scan_in* $pin]} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [regexp {^(place|wire|split|rebuffer)\d+} [[$driver getInst] getName]]} {
        lappend chain [[$driver getInst] getName]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
    } else {
      set chain [repair_buffers $net]
    }
    take_off $chain
    set net [$iterm getNet]
    set far ""
    foreach other [$net getITerms] {
      if {$other ne $iterm && [string match port_buffer_* [[$other getInst] getName]]} { set far $other }
    }
    if {$far eq ""} continue
    set near [lrange [$iterm getAvgXY] 1 2]
    set away [lrange [$far getAvgXY] 1 2]
    if {abs([lindex $near 0] - [lindex $away 0]) + abs([lindex $near 1] - [lindex $away 1]) <= $step} continue
    set name "scan_repeater_[$slice getName]_[regsub -all {[^A-Za-z0-9]} $pin _]"
    if {[string match scan_in* $pin]} {
      $iterm disconnect
      $iterm connect [repeaters $name $repeater_master $net $away $near $channel_y $step]
    } else {
      $far disconnect
      $far connect [repeaters $name $repeater_master $net $near $away $channel_y $step]
    }
    incr repeated
  }
}
puts "scan_nets: $repeated slice scan wires with repeaters"
