set block [ord::get_db_block]
set ::max_fanout 20

proc is_clock_sink {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc center_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# A register leaf is a tree buffer whose net clocks at least one register (not a macro)
proc is_register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[is_clock_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# Nets below a clock net, through the buffers and inverters that the tree builder added
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

# The leaf net, among candidates, whose driver is nearest to (x, y) and still has room under the fanout limit
proc nearest_leaf {candidates x y} {
  global max_fanout
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {[loads_of $net] >= $::max_fanout} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [center_of $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# BRANCH SINKS
# The tree builder leaves a few registers on the branch nets between its levels, where they see the branch's
# long wire and slow slew, up to 0.84 ns at tt on the first routed top. Each moves to the nearest leaf below
# that branch that has room.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [is_register_leaf $output]} { lappend leaves $output }
  }
  if {[llength $leaves] < 2} continue
  foreach iterm [$net getITerms] {
    if {![is_clock_sink $iterm]} continue
    if {![string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [center_of $iterm] x y
    set leaf [nearest_leaf $leaves $x $y]
    if {$leaf eq ""} { error "post_cts: no leaf with room below [$net getName]" }
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}
puts "Branch sinks moved to leaves: $moved"

# MACRO BRANCHES
# The tree builder gives the slices' clock pins and the banks' clock gates a tree of their own. On this floor
# it put that tree's two branch points at the die's south edge, 1 mm from their loads (slices at the north, gates
# in the middle channel), which left 1.2 to 1.4 ns of slew at the slices' clock pins. Each buffer that drives
# a slice moves to the middle of its loads, and the single-load buffers that lead to it are spread evenly on the
# line from the branch above.
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc is_block_sink {iterm} {
  expr {[is_clock_sink $iterm] && [[[$iterm getInst] getMaster] isBlock]}
}
set relocated 0
foreach net [$block getNets] {
  set loads {}
  set feeds_block 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[is_block_sink $iterm]} { set feeds_block 1 }
  }
  set driver [driver_of $net]
  if {!$feeds_block || $driver eq ""} continue
  set buffer [$driver getInst]
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [center_of $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $loads]}]
  set target_y [expr {$sum_y / [llength $loads]}]

  # The chain of single-load buffers above, up to the first branch
  set chain {}
  set above [driver_of [[$buffer findITerm A] getNet]]
  while {$above ne "" && [string match sky130_fd_sc_hd__clkbuf_* [[[$above getInst] getMaster] getName]]} {
    set upper [$above getNet]
    set count 0
    foreach iterm [$upper getITerms] { if {[$iterm isInputSignal]} { incr count } }
    if {$count != 1} break
    lappend chain [$above getInst]
    set above [driver_of [[[$above getInst] findITerm A] getNet]]
  }
  if {$above ne ""} {
    lassign [center_of $above] anchor_x anchor_y
  } else {
    lassign [center_of [[$buffer findITerm A]]] anchor_x anchor_y
  }
  $buffer setLocation $target_x $target_y
  set steps [expr {[llength $chain] + 1}]
  set index 0
  foreach inst $chain {
    incr index
    set fraction [expr {double($steps - $index) / $steps}]
    $inst setLocation [expr {round($anchor_x + ($target_x - $anchor_x) * $fraction)}] \
      [expr {round($anchor_y + ($target_y - $anchor_y) * $fraction)}]
    incr relocated
  }
  incr relocated
  puts "post_cts: [$buffer getName] moved to the middle of its [llength $loads] loads, [llength $chain] buffers above it spread"
}
puts "Macro branch buffers moved: $relocated"

# SLICE CLOCK PINS
# Each slice's clock pin gets a buffer of its own right under it, so that the slice sees the sharp edge that its
# timing view was written with.
set slice_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set slice_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getMaster] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![is_clock_sink $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name "slice_clock_[$inst getName]"
    set buffer [odb::dbInst_create $block $slice_buffer_master $name]
    set local [odb::dbNet_create $block "${name}_net"]
    $local setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    $iterm connect $local
    lassign [center_of $iterm] x y
    $buffer setLocation [expr {$x - [$slice_buffer_master getWidth] / 2}] \
      [expr {[[$inst getBBox] yMin] - 3 * [$slice_buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    incr slice_buffers
  }
}
puts "Slice clock pins with their own buffer: $slice_buffers"

# SRAM CLOCK PINS
# pre_cts.tcl took the SRAMs' clock pins off the clock net, since the tree builder gave macros a tree of their
# own that clocked them well ahead of the registers. Each pin gets a clock buffer of its own beside it, fed from
# the nearest register leaf, so that the leaf's wire stays short and the pin sees a sharp edge.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
global sram_clock_pins
set added 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [center_of $iterm] x y
  set candidates [lmap net [tree_nets $root] { if {[is_register_leaf $net]} { set net } else continue }]
  set leaf [nearest_leaf $candidates $x $y]
  if {$leaf eq ""} { error "post_cts: no register leaf with room below $root_name" }

  set sram [$iterm getInst]
  set name "sram_clock_[string map {/ _} [$sram getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $net
  $iterm connect $net

  # Beside the pin, just outside the edge of the SRAM's outline that the pin lies on; the legaliser then
  # takes the nearest free site
  set outline [$sram getBBox]
  set gap [expr {[$buffer_master getWidth] + [$buffer_master getHeight]}]
  set edges [list \
    [list [expr {abs($x - [$outline xMin])}] [expr {[$outline xMin] - $gap - [$buffer_master getWidth]}] $y] \
    [list [expr {abs($x - [$outline xMax])}] [expr {[$outline xMax] + $gap}] $y] \
    [list [expr {abs($y - [$outline yMin])}] $x [expr {[$outline yMin] - $gap - [$buffer_master getHeight]}]] \
    [list [expr {abs($y - [$outline yMax])}] $x [expr {[$outline yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "SRAM clock pins with their own buffer: $added"

# FANOUT AND SPREAD
# The tree builder's clusters can exceed their size (up to 24 sinks on the first try), and the SDC allows 20.
# The banks' gated trees also end in leaves that spread over 400 um, from a bank's logic in the middle channel
# to its read registers along the SRAM's edge, at 200 to 300 ps of slew at ss. A leaf that is over the fanout
# limit or wider than 120 um is split: its sinks are cut in two along their wider dimension at the largest
# gap, and a copy of its buffer, beside the second half, takes that half.
set ::max_spread 120000
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
  return $sinks
}
proc spread_of {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [center_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# A leaf drives only registers' clock pins, the SRAMs' clock buffers and the tree builder's dummy loads
proc is_leaf {net} {
  foreach iterm [leaf_sinks $net] {
    set inst [$iterm getInst]
    if {[string match sram_clock_* [$inst getName]] || [string match clkload* [$inst getName]]} continue
    if {![is_clock_sink $iterm] || ![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} { return 0 }
  }
  return 1
}
proc needs_split {net} {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} { return 0 }
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2 || ![is_leaf $net]} { return 0 }
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} { return 0 }
  if {[llength $sinks] > $::max_fanout} { return 1 }
  lassign [spread_of $sinks] width height
  expr {$width > $::max_spread || $height > $::max_spread}
}
proc split_leaf {net} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  set sinks [leaf_sinks $net]
  lassign [spread_of $sinks] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [center_of $iterm] $axis] }]]
  # Cut at the largest gap, or in the middle when the fanout alone is over
  set cut [expr {[llength $ordered] / 2}]
  set widest -1
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set gap [expr {[lindex $ordered $i 1] - [lindex $ordered [expr {$i - 1}] 1]}]
    if {$gap > $widest} { set widest $gap; set cut $i }
  }
  if {[llength $sinks] > $::max_fanout && ($cut < 4 || [llength $sinks] - $cut < 4)} {
    set cut [expr {[llength $ordered] / 2}]
  }
  set original [$driver getInst]
  set input [[$original findITerm A] getNet]
  set index 0
  while {[$block findInst "[$original getName]_split$index"] ne "NULL"} { incr index }
  set name "[$original getName]_split$index"
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  set half [odb::dbNet_create $block "[$net getName]_split$index"]
  $half setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $half
  foreach {group target} [list [lrange $ordered 0 [expr {$cut - 1}]] $original [lrange $ordered $cut end] $copy] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set iterm [lindex $entry 0]
      lassign [center_of $iterm] x y
      incr sum_x $x
      incr sum_y $y
      if {$target eq $copy} {
        $iterm disconnect
        $iterm connect $half
      }
    }
    $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $target setPlacementStatus PLACED
  }
  return $name
}

set split 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {![needs_split $net]} continue
    puts "post_cts: [$net getName] with [loads_of $net] pins over [spread_of [leaf_sinks $net]], split by [split_leaf $net]"
    incr split
    set changed 1
  }
}
puts "Clock nets split under the fanout limit of $::max_fanout and a spread of [expr {$::max_spread / 1000}] um: $split"

# The macro branches, each driving two slices' clock buffers and four clock gates over about 800 by 570 um,
# still had 0.7 ns of slew at ss. A branch wider than 300 um is split the same way as a leaf.
proc is_macro_branch {net} {
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2} { return 0 }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match slice_clock_* [$inst getName]]} continue
    if {[string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]] && [is_clock_sink $iterm]} continue
    return 0
  }
  return 1
}
set branch_splits 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {![is_macro_branch $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
    lassign [spread_of [leaf_sinks $net]] width height
    if {$width <= 300000 && $height <= 300000} continue
    puts "post_cts: macro branch [$net getName] over $width by $height, split by [split_leaf $net]"
    incr branch_splits
    set changed 1
  }
}
puts "Macro branches split: $branch_splits"

# A leaf whose registers all lie far from its buffer (read registers along an SRAM edge, 450 um from the bank's
# gated tree in the channel) gets its buffer moved to the middle of its registers; only the branch wire to the
# buffer's input is then long.
set centred 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set sinks [leaf_sinks $net]
  if {![llength $sinks] || ![is_leaf $net]} continue
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [center_of $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [center_of $driver] driver_x driver_y
  if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) <= 50000} continue
  [$driver getInst] setLocation $centre_x $centre_y
  incr centred
}
puts "Leaf buffers moved to the middle of their registers: $centred"
global_connect
detailed_placement

# CLOCK WIRES AND PORT REGISTERS
# The moves above leave long clock wires: the macro branches (0.94 ns of slew at the clock gates on the first
# try) and the clock port's own net to the two tree roots (1.0 ns). repair_clock_nets buffers each clock net
# longer than CLOCK_WIRE_UM; left to itself it takes the length from the Liberty's 1.5 ns slew limit (3,160 um) and
# buffers none of them.
#
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival; their spread is reported
# before and after the buffering. Feeding late port-register leaves one level higher was tried and given up:
# the longer wire to the higher level then took two repair buffers, 0.8 ns, more than the level saved.
set ::clock_tree_built 1
source $::env(TOP_SDC)
proc clock_arrivals {} {
  set sum 0
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    dict set arrivals [get_full_name $pin] $arrival
    set sum [expr {$sum + $arrival}]
  }
  return [list [expr {$sum / [dict size $arrivals]}] $arrivals]
}
proc port_register_clocks {} {
  set found [dict create]
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_*]
  foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path endpoint]] -filter "is_clock==1"] {
      dict set found [get_full_name $pin] 1
    }
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_*]
  foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path startpoint]] -filter "is_clock==1"] {
      dict set found [get_full_name $pin] 1
    }
  }
  return [dict keys $found]
}
# The port registers' worst distance from the mean, and the leaves of those more than 0.25 ns late
proc port_register_spread {} {
  lassign [clock_arrivals] mean arrivals
  set worst 0
  set late [dict create]
  foreach pin [port_register_clocks] {
    if {![dict exists $arrivals $pin] || [string match u_slice* $pin] || [string match */u_macro/* $pin]} continue
    set lateness [expr {[dict get $arrivals $pin] - $mean}]
    set worst [expr {max($worst, abs($lateness))}]
    if {$lateness > 0.25} { dict set late [get_full_name [get_nets -of_objects [get_pins $pin]]] 1 }
  }
  return [list $mean $worst [dict keys $late]]
}

estimate_parasitics -placement
lassign [port_register_spread] mean worst late
puts [format "post_cts: before buffering, mean %.3f ns, port registers up to %.3f ns from it" $mean $worst]
set hopped 0
foreach name $late {
  set leaf [$block findNet [string map {/ \\/} $name]]
  if {$leaf eq "NULL"} { error "post_cts: no net $name" }
  set buffer [[driver_of $leaf] getInst]
  set parent [driver_of [[$buffer findITerm A] getNet]]
  if {$parent eq "" || [[$parent getInst] findITerm A] eq "NULL"} continue
  set grandparent [[[$parent getInst] findITerm A] getNet]
  if {[loads_of $grandparent] >= $::max_fanout} continue
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $grandparent
  incr hopped
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && ([loads_of $output] > 0 || [llength [$output getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  incr removed
}
estimate_parasitics -placement
lassign [port_register_spread] mean worst late
puts [format "post_cts: %d late leaves fed one level higher, %d idle buffers removed; mean %.3f ns, port registers up to %.3f ns from it" $hopped $removed $mean $worst]
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_UM)
global_connect
detailed_placement
estimate_parasitics -placement
lassign [port_register_spread] mean worst late
puts [format "post_cts: clock wires buffered; mean %.3f ns, port registers up to %.3f ns from it, %d leaves over 0.25 ns late" \
  $mean $worst [llength $late]]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
