set block [ord::get_db_block]
set db [ord::get_db]
set ::max_fanout 20

proc is_clock_sink {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# Nets below a clock net, through the buffers that the tree builder added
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

# BRANCH SINKS
# The tree builder leaves a few registers on the nets between its levels, 0.3 to 0.5 ns ahead of the
# rest of their group. Each moves to the nearest leaf below the same root that has room.
global clock_tree_nets
set moved 0
foreach root $clock_tree_nets {
  set nets [tree_nets [$block findNet $root]]
  set leaves {}
  set branches {}
  foreach net $nets {
    set drives_buffers 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [string match clkbuf_* [[$sink getInst] getName]]} { set drives_buffers 1 }
    }
    if {$drives_buffers} { lappend branches $net } else { lappend leaves $net }
  }
  foreach net $branches {
    foreach sink [$net getITerms] {
      if {![is_clock_sink $sink] || [[[$sink getInst] getMaster] isBlock]} continue
      if {[string match clkbuf_* [[$sink getInst] getName]]} continue
      lassign [$sink getAvgXY] found x y
      set best ""
      foreach leaf $leaves {
        if {[loads_of $leaf] >= $::max_fanout} continue
        lassign [[driver_of $leaf] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      $sink disconnect
      $sink connect $best
      incr moved
    }
  }
}
puts "Branch sinks moved to leaves: $moved"

# LEAF SPLITS
# A leaf whose registers lie on both sides of an SRAM had its buffer placed between them, in the SRAM, and
# legalisation moved it into the middle channel, up to 470 um from registers in the slice channel (0.76 ns of
# slew at ss after routing). A leaf wider than 120 um, or over the fanout limit, is cut at the largest gap
# between its registers, and a copy of its buffer takes the second half, unless the net above is already at
# the fanout limit (T16 had two at 21). Each leaf buffer then moves to the middle of its registers, so that
# only its input wire is long.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
  return $sinks
}

proc spread_of {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc is_register_leaf {net} {
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2} { return 0 }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {![is_clock_sink $iterm] || ![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} { return 0 }
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]}
}

proc split_leaf {net} {
  set block [ord::get_db_block]
  set sinks [lmap iterm [leaf_sinks $net] { expr {[string match clkload* [[$iterm getInst] getName]] ? [continue] : $iterm} }]
  lassign [spread_of $sinks] width height
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -integer -index $axis [lmap iterm $sinks { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]]
  set cut [expr {[llength $ordered] / 2}]
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index $axis] - [lindex $ordered [expr {$index - 1}] $axis]}]
    if {$gap > $widest} { set widest $gap; set cut $index }
  }
  set original [[driver_of $net] getInst]
  set index 0
  while {[$block findInst "[$original getName]_split$index"] ne "NULL"} { incr index }
  set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_split$index"]
  set half [odb::dbNet_create $block "[$net getName]_split$index"]
  $half setSigType CLOCK
  [$copy findITerm A] connect [[$original findITerm A] getNet]
  [$copy findITerm X] connect $half
  foreach entry [lrange $ordered $cut end] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $half
  }
  $copy setLocation {*}[$original getLocation]
  $copy setPlacementStatus PLACED
  return $half
}

set split 0
set queue {}
foreach net [$block getNets] { if {[is_register_leaf $net]} { lappend queue $net } }
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks [leaf_sinks $net]
  lassign [spread_of $sinks] width height
  if {[llength $sinks] <= $::max_fanout && $width <= 120000 && $height <= 120000} continue
  if {[loads_of [[[[driver_of $net] getInst] findITerm A] getNet]] >= $::max_fanout} continue
  lappend queue $net [split_leaf $net]
  incr split
}
set centred 0
foreach net [$block getNets] {
  if {![is_register_leaf $net]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [leaf_sinks $net] {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set buffer [[driver_of $net] getInst]
  lassign [$buffer getLocation] x y
  if {abs($x - $sum_x / $count) + abs($y - $sum_y / $count) <= 50000} continue
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr centred
}
puts "Leaves split: $split, leaf buffers moved to their registers: $centred"

# SRAM CLOCK PINS
# pre_cts.tcl took the SRAMs' clock pins off their banks' gated clocks. Each pin gets a clock buffer of its own
# beside it, fed from the gated tree's leaf nearest to it, so that the leaf's wire stays short and the pin sees
# a sharp edge about one buffer after the bank's registers.
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
global sram_clock_pins
set added 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets [$block findNet $root_name]] {
    if {[loads_of $net] >= $::max_fanout} continue
    set register_leaf 0
    foreach sink [$net getITerms] {
      if {[is_clock_sink $sink] && ![[[$sink getInst] getMaster] isBlock]} { set register_leaf 1 }
    }
    if {!$register_leaf} continue
    lassign [[driver_of $net] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "post_cts: no register leaf with room below $root_name" }
  set sram [$iterm getInst]
  set name "sram_clock_[string map {/ _} [$sram getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $iterm connect $net

  # Just outside the SRAM edge that the pin lies on; the legaliser takes the nearest free site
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

# PORT GATES
# A port gate takes the place of the pin's buffer. Its clock pin goes on the register leaf of the bank's gated
# tree nearest to the SRAM pin, and the gate moves just outside the SRAM edge beside the pin.
global port_gate_pins
set moved 0
set fed 0
foreach entry $port_gate_pins {
  lassign $entry clock_pin root_name iterm
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets [$block findNet $root_name]] {
    if {[loads_of $net] >= $::max_fanout} continue
    set register_leaf 0
    foreach sink [$net getITerms] {
      if {[is_clock_sink $sink] && ![[[$sink getInst] getMaster] isBlock]} { set register_leaf 1 }
    }
    if {!$register_leaf} continue
    lassign [[driver_of $net] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "post_cts: no register leaf with room below $root_name" }
  # The nearest leaf can lie hundreds of microns from the pin, since the registers along the SRAM's far edge now
  # sit behind a gate of their own. Beyond 250 um a clkbuf_16 beside the leaf's buffer drives the wire: fed from
  # weaker leaf buffers, port gates 550 um away saw 0.6 to 1.0 ns of slew at ss.
  if {$best_distance > [to_dbu 250.0]} {
    lassign [[driver_of $best] getAvgXY] found driver_x driver_y
    set name "sram_clock_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set best [clock_buffer $name $::drive_master $best $driver_x [expr {$driver_y + [$::drive_master getHeight]}]]
    incr fed
  }
  $clock_pin connect $best

  set gate [$clock_pin getInst]
  set master [$gate getMaster]
  set outline [[$iterm getInst] getBBox]
  set gap [expr {[$master getWidth] + [$master getHeight]}]
  set edges [list \
    [list [expr {abs($x - [$outline xMin])}] [expr {[$outline xMin] - $gap - [$master getWidth]}] $y] \
    [list [expr {abs($x - [$outline xMax])}] [expr {[$outline xMax] + $gap}] $y] \
    [list [expr {abs($y - [$outline yMin])}] $x [expr {[$outline yMin] - $gap - [$master getHeight]}]] \
    [list [expr {abs($y - [$outline yMax])}] $x [expr {[$outline yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  incr moved
}
if {[llength $port_gate_pins]} { puts "SRAM port gates beside their pins: $moved, $fed of them fed by a buffer of their own" }

# GATE OUTPUTS
# A gate output left without its tree would drive a whole register group
global clock_gates data_gates
set gate_loads {}
foreach gate [concat $clock_gates $data_gates] {
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  if {$loads > $::max_fanout} { error "post_cts: [$gate getName] drives $loads loads without a tree" }
  lappend gate_loads $loads
}
if {[llength $gate_loads]} {
  puts "post_cts: [llength $gate_loads] gates below their groups, up to [tcl::mathfunc::max {*}$gate_loads] loads on a gate output"
}
global_connect
detailed_placement

# ARRIVALS BY GROUP
set ::clock_tree_built 1
source $::env(TOP_SDC)
global clock_groups slice_clock_pins clock_roots
set ::group_pins [dict create]
dict for {group sinks} $clock_groups {
  dict set ::group_pins $group [lmap iterm $sinks { set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

# GATED REGISTERS
# A gate in a group counts by the registers below it, which are also reported on their own
set ::gated_pins [dict create]
set ::direct_pins [dict create]
set gate_of [dict create]
set gate_groups [dict create]
set gate_registers [dict create]
foreach gate [concat $clock_gates $data_gates] { dict set gate_of "[$gate getName]/CLK" $gate }
if {[dict size $gate_of]} {
  dict for {group pins} $::group_pins {
    set registers {}
    set gated {}
    foreach pin $pins {
      if {![dict exists $gate_of $pin]} {
        lappend registers $pin
        continue
      }
      set gate [dict get $gate_of $pin]
      set below {}
      foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach sink [$net getITerms] {
          if {![is_clock_sink $sink]} continue
          if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)} [[[$sink getInst] getMaster] getName]]} continue
          lappend below "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
      }
      if {![llength $below]} { error "post_cts: no registers below [$gate getName]" }
      dict set gate_registers $gate $below
      dict lappend gate_groups $group $gate
      lappend gated {*}$below
    }
    if {[llength $gated]} {
      dict set ::group_pins $group [concat $registers $gated]
      dict set ::gated_pins $group $gated
      dict set ::direct_pins $group $registers
    }
  }
}
set ::slice_pins [lmap iterm $slice_clock_pins { set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
set ::slice_insertion $::env(SLICE_CLOCK_INSERTION_NS)

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} { error "post_cts: no clock arrival at $name" }
  return $value
}

proc mean_arrival {pins} {
  set values [lmap pin $pins { arrival $pin }]
  expr "([join $values +]) / [llength $values]"
}

proc group_arrivals {} {
  set means [dict create]
  set spread [dict create]
  dict for {group pins} $::group_pins {
    set values [lmap pin $pins { arrival $pin }]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    dict set means $group [expr {$total / [llength $values]}]
    dict set spread $group [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  foreach pin $::slice_pins {
    set value [expr {[arrival $pin] + $::slice_insertion}]
    dict set means $pin $value
    dict set spread $pin [list $value $value]
  }
  return [list $means $spread]
}

proc report_groups {label} {
  lassign [group_arrivals] means spread
  dict for {group mean} $means {
    lassign [dict get $spread $group] low high
    puts [format "post_cts: %-8s %-14s mean %.3f ns, %.3f to %.3f ns" $label $group $mean $low $high]
    if {[dict exists $::gated_pins $group]} {
      set gated_pins [dict get $::gated_pins $group]
      set gated_mean [mean_arrival $gated_pins]
      set others [expr {[llength [dict get $::direct_pins $group]] ? [mean_arrival [dict get $::direct_pins $group]] : $gated_mean}]
      puts [format "post_cts: %-8s %-14s %d registers behind gates, mean %.3f ns, %+.3f ns from the group's, %+.3f ns from the others" \
        $label $group [llength $gated_pins] $gated_mean [expr {$gated_mean - $mean}] [expr {$gated_mean - $others}]]
    }
  }
  return $means
}

# GATE TAPS
# On a leaf, a gate clocks its registers about 1 ns after the rest of its group at ss, by its own delay and the
# tree below it. Each gate moves to a net of its group's tree whose arrival is earlier than its own net's by that
# lateness, the nearest one with room within 0.1 ns of it, or else the closest in arrival. It never goes above the
# group's root, so that the delay cells in front of the root still reach it. The gates load the nets they join,
# so the choice is made again from fresh arrivals in four rounds. A net whose loads see more than 0.35 ns of slew
# takes no more gates, and a gate that sees more than 0.45 ns goes back to its leaf and leaves that net to the
# others: on the east logic's first levels the moved gates had raised the slew to 0.59 ns.
proc gate_lateness {gate group} {
  expr {[mean_arrival [dict get $::gate_registers $gate]] - [mean_arrival [dict get $::direct_pins $group]]}
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set ::gate_registers $gate_registers
set tapped [dict create]
set leaf_of [dict create]
set full [dict create]
dict for {group gates} $gate_groups {
  if {![llength [dict get $::direct_pins $group]]} continue
  dict set tapped $group $gates
  foreach gate $gates { dict set leaf_of $gate [[$gate findITerm CLK] getNet] }
}
foreach round {1 2 3 4 last} {
  if {![dict size $tapped]} break
  estimate_parasitics -placement
  set lateness {}
  set moved 0
  set returned 0
  dict for {group gates} $tapped {
    set nets [dict create]
    set slews [dict create]
    foreach net [tree_nets [$block findNet [dict get $::clock_roots $group]]] {
      dict set nets $net [arrival [pin_name [driver_of $net]]]
      set slew 0.0
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} { set slew [expr {max($slew, [get_property [get_pins [pin_name $sink]] slew_max])}] }
      }
      dict set slews $net $slew
    }
    foreach gate $gates {
      set late [gate_lateness $gate $group]
      lappend lateness $late
      set pin [$gate findITerm CLK]
      if {![dict exists $nets [$pin getNet]]} { error "post_cts: [$gate getName] is not below the root of $group" }
      if {[dict get $slews [$pin getNet]] > 0.45} {
        dict set full [$pin getNet] 1
        if {[$pin getNet] ne [dict get $leaf_of $gate]} {
          $pin disconnect
          $pin connect [dict get $leaf_of $gate]
          incr returned
        }
        continue
      }
      if {$round eq "last"} continue
      set target [expr {[dict get $nets [$pin getNet]] - $late}]
      lassign [$pin getAvgXY] found x y
      set best [$pin getNet]
      set best_miss [expr {abs($late)}]
      set best_distance 0
      dict for {net value} $nets {
        if {$net eq [$pin getNet] || [loads_of $net] >= $::max_fanout || [dict get $slews $net] > 0.35} continue
        if {[dict exists $full $net]} continue
        set miss [expr {abs($value - $target)}]
        lassign [[driver_of $net] getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_miss > 0.1 ? ($miss < $best_miss) : ($miss <= 0.1 && $distance < $best_distance)} {
          set best $net
          set best_miss $miss
          set best_distance $distance
        }
      }
      if {$best ne [$pin getNet]} {
        $pin disconnect
        $pin connect $best
        incr moved
      }
    }
  }
  puts [format "post_cts: gate taps %-4s registers behind a gate %.3f to %.3f ns after the rest of their group, %d gates moved, %d back to their leaves" \
    $round [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness] $moved $returned]
}

# BALANCE
# Every group's registers are brought to the latest group's mean by clock buffers in front of the group's root,
# and the slices' clock pins to that mean less the slice's own insertion delay. A delay that every register group
# or every slice needs goes once in front of its trunk. A group that comes out late is left as it is.
set ::pad_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set ::pad_count 0
proc pad_input {inst cells} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  for {set cell 0} {$cell < $cells} {incr cell} {
    set name "clock_delay$::pad_count"
    set pad [odb::dbInst_create $block $::pad_master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$pad findITerm A] connect $input
    [$pad findITerm X] connect $output
    $pad setLocation $x [expr {$y - ($cell + 1) * [$::pad_master getHeight]}]
    $pad setPlacementStatus PLACED
    set input $output
    incr ::pad_count
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
}


# LATE GATES
# Where the taps leave a group's gated registers late, as in the east logic where the root's net is full, the
# leaves that clock only the group's other registers are delayed to meet them. The port registers are among
# those, and sign-off holds them near the mean of all registers.
set late_pads 0
set unit 0.3
foreach round {1 2} {
  if {![dict size $gate_groups]} break
  estimate_parasitics -placement
  dict for {group gates} $gate_groups {
    set direct [dict get $::direct_pins $group]
    if {![llength $direct]} continue
    set late [expr {[mean_arrival [dict get $::gated_pins $group]] - [mean_arrival $direct]}]
    set cells [expr {int(round($late / $unit))}]
    if {$late < 0.25 || $cells < 1} continue
    set direct_set [dict create]
    foreach pin $direct { dict set direct_set $pin 1 }
    set root [dict get $::clock_roots $group]
    set leaves 0
    set splits 0
    foreach net [tree_nets [$block findNet $root]] {
      set driver [[driver_of $net] getInst]
      set mine {}
      set others 0
      foreach sink [$net getITerms] {
        if {![is_clock_sink $sink]} continue
        if {[dict exists $direct_set [pin_name $sink]]} { lappend mine $sink } else { incr others }
      }
      if {![llength $mine]} continue
      if {!$others && [$driver getName] ne $root} {
        pad_input $driver $cells
        incr leaves
        continue
      }
      # A leaf shared with gates keeps them, and its other registers move behind a chain of their own
      set chain [odb::dbInst_create $block $::pad_master "clock_delay$::pad_count"]
      set output [odb::dbNet_create $block "clock_delay$::pad_count"]
      $output setSigType CLOCK
      incr ::pad_count
      [$chain findITerm A] connect $net
      [$chain findITerm X] connect $output
      lassign [[driver_of $net] getAvgXY] found x y
      $chain setLocation $x [expr {$y - [$::pad_master getHeight]}]
      $chain setPlacementStatus PLACED
      foreach sink $mine {
        $sink disconnect
        $sink connect $output
      }
      if {$cells > 1} { pad_input $chain [expr {$cells - 1}] }
      incr splits
    }
    incr late_pads [expr {($leaves + $splits) * $cells}]
    puts [format "post_cts: late gates %s %s gated registers %.3f ns late, %d delay cells before %d leaves and %d split leaves of the others" \
      $round $group $late $cells $leaves $splits]
  }
  if {!$late_pads} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay* [$inst getName]]} { lappend delays [expr {[arrival [$inst getName]/X] - [arrival [$inst getName]/A]}] }
  }
  set unit [expr "([join $delays +]) / [llength $delays]"]
}

proc root_of {group} {
  set block [ord::get_db_block]
  if {[string match u_slice*/clk $group]} { return [$block findInst "clock_[lindex [split $group /] 0]"] }
  return [$block findInst [dict get $::clock_roots $group]]
}

estimate_parasitics -placement
set means [report_groups before]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "post_cts: target mean %.3f ns, slice insertion %.3f ns" $target $::slice_insertion]

# One cell of delay, first from the trunk's own stage and then from the cells put in
set unit [expr {[arrival clock_registers/X] - [arrival clock_registers/A]}]
foreach round {common residual residual} {
  lassign [group_arrivals] means spread
  set deficits [dict map {group mean} $means { expr {$target - $mean} }]
  if {$round eq "common"} {
    foreach kind {registers slices} first {clock_registers clock_slices_0} {
      set wanted [lmap {group deficit} $deficits {
        if {[string match u_slice* $group] == ($kind eq "slices")} { set deficit } else continue
      }]
      set cells [expr {max(0, int(round([tcl::mathfunc::min {*}$wanted] / $unit)))}]
      if {$cells > 0} { pad_input [$block findInst $first] $cells }
      puts "post_cts: $cells delay cells in front of the $kind trunk"
    }
  } else {
    dict for {group deficit} $deficits {
      if {$deficit < $unit / 2} continue
      set cells [expr {max(1, int(round($deficit / $unit)))}]
      pad_input [root_of $group] $cells
      puts [format "post_cts: %s %.3f ns early, %d delay cells" $group $deficit $cells]
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay* [$inst getName]]} { lappend delays [expr {[arrival [$inst getName]/X] - [arrival [$inst getName]/A]}] }
  }
  if {[llength $delays]} { set unit [expr "([join $delays +]) / [llength $delays]"] }
  puts [format "post_cts: one delay cell %.3f ns" $unit]
}
set means [report_groups after]
puts "post_cts: $::pad_count delay cells in all"

# CLOCKED PINS
if {[llength $clock_gates] + [llength $data_gates] + [llength $port_gate_pins]} {
  set pins 0
  set unclocked {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![is_clock_sink $iterm]} continue
      incr pins
      set name [pin_name $iterm]
      if {[$iterm getNet] eq "NULL" || [get_property [get_pins $name] arrival_max_rise] in {"" INF -INF}} {
        lappend unclocked $name
      }
    }
  }
  if {[llength $unclocked]} { error "post_cts: no clock at [llength $unclocked] pins, [lrange $unclocked 0 9]" }
  puts "post_cts: $pins clock pins, every one clocked"
}

# PORT REGISTERS
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival
proc port_register_spread {} {
  set sum 0
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} continue
    dict set arrivals [get_full_name $pin] $value
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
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
  set worst 0
  foreach pin [dict keys $found] {
    if {![dict exists $arrivals $pin] || [string match u_slice* $pin] || [string match */u_macro/* $pin]} continue
    set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
  }
  return [list $mean $worst]
}
lassign [port_register_spread] mean worst
puts [format "post_cts: register mean %.3f ns, port registers up to %.3f ns from it" $mean $worst]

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
