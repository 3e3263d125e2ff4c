source $::env(PROJECT_DIR)/flow/slice/padding.tcl
source $::env(TOP_FLOW_DIR)/plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the registers.
# Their clock pins leave the clock net here, and post_cts.tcl hangs each one on the nearest register leaf.
global sram_clock_pins
set sram_clock_pins {}
global port_gate_pins
set port_gate_pins {}
foreach sram [instances_of [dict get $plan sram master]] {
  foreach pin {clk0 clk1} {
    set iterm [$sram findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "pre_cts: [$sram getName]/$pin has no clock" }
    # PORT GATES
    # A pin behind a port gate stays on the gate's output, and the gate's clock pin is set aside in its place
    set driver [$net getFirstOutput]
    set gate [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$gate ne "" && [string match *dlclkp* [[$gate getMaster] getName]] \
        && ![regexp {^u_bank\d+/u_clock_gate/} [$gate getName]]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && $sink ne $iterm} {
          error "pre_cts: port gate [$gate getName] also drives [[$sink getInst] getName]"
        }
      }
      set clock_pin [$gate findITerm CLK]
      set clock [$clock_pin getNet]
      set source [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
      if {$source eq "NULL" || ![regexp {^u_bank\d+/u_clock_gate/} [[$source getInst] getName]]} {
        error "pre_cts: port gate [$gate getName] is not fed by a bank's gated clock"
      }
      lappend port_gate_pins [list $clock_pin [$clock getName] $iterm]
      $clock_pin disconnect
      continue
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins set aside: [llength $sram_clock_pins]"
if {[llength $port_gate_pins]} { puts "SRAM port gate clock pins set aside: [llength $port_gate_pins]" }

# CLOCK TREE PLAN
# Two trunks leave the clock pin on the west edge, each from its own first buffer, so that no root buffer adds
# its 0.3 ns to both. The slice trunk runs in the channel under the slices to a
# buffer below each slice's clock pin. The register trunk runs in the middle channel, between the SRAM rows, to
# one node per SRAM column, and along the same channel to the east logic. Each trunk ends in an H, so that its
# four ends see the same wire and the same number of buffers. Each half of an H starts with its own buffer at the
# centre: one buffer driving both halves had 0.6 ns of slew at ss after routing. Below a column node, one root takes the column's
# free-running registers and one tap feeds each bank's clock gate; the tree builder grows the local trees below
# those roots only. post_cts.tcl then delays whichever trunk is early, so that the slices' registers, which sit
# about 2.3 ns below their clock pins, are clocked with the top's own.
# A lighter trunk cell can be named for the trunks and roots (CLOCK_TRUNK_CELL). The drivers after the bank gates
# and the SRAM port gates' feeds keep a clkbuf_16, which their long nets need.
set trunk_cell [expr {[info exists ::env(CLOCK_TRUNK_CELL)] ? $::env(CLOCK_TRUNK_CELL) : "sky130_fd_sc_hd__clkbuf_16"}]
set ::trunk_master [$db findMaster $trunk_cell]
set ::drive_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_master $::trunk_master
set gate_tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set ::segment [to_dbu 800.0]
set clock_net [$block findNet clk]
set clock_port [$block findBTerm clk]

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# A buffer at (x, y), fed from input, driving a new clock net of the same name
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Buffers along a path of points, one at each point and repeaters at most a segment apart between them
proc clock_path {name input points} {
  set net $input
  set index 0
  lassign [lindex $points 0] last_x last_y
  foreach point [lrange $points 1 end] {
    lassign $point x y
    set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set steps [expr {max(1, int(ceil(double($length) / $::segment)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      set net [clock_buffer "${name}_$index" $::trunk_master $net \
        [expr {$last_x + ($x - $last_x) * $fraction}] [expr {$last_y + ($y - $last_y) * $fraction}]]
      incr index
    }
    set last_x $x
    set last_y $y
  }
  return $net
}

# FLOOR POINTS
set columns [dict get $plan columns]
lassign [dict get $plan macro_halo] halo_x halo_y
lassign [dict get $plan sram size] sram_width sram_height
set north_y [to_dbu [dict get [lindex $columns 0] north y]]
set south_top [to_dbu [expr {[dict get [lindex $columns 0] south y] + $sram_height}]]
set middle_y [expr {($north_y + $south_top) / 2}]
set slice_y [to_dbu [dict get $plan slice y]]
set channel_y [expr {($north_y + [to_dbu $sram_height] + $slice_y) / 2}]
set west_x [expr {([to_dbu [lindex [dict get $plan core] 0]] + [to_dbu [dict get [lindex $columns 0] sram_x]] - [to_dbu $halo_x]) / 2}]
set column_x [lmap column $columns { to_dbu [expr {[dict get $column sram_x] + $sram_width / 2}] }]
set east_edge [to_dbu [expr {[dict get [lindex $columns end] sram_x] + $sram_width + $halo_x}]]
set pin_box [$clock_port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# GATE PLACES
# Global placement can leave a gate in the middle channel while its registers sit along an SRAM's far edge (the
# banks' capture registers), and its local tree then reached round the SRAM, 1.5 ns late with 0.8 ns of slew at
# ss. A gate in another band than the middle of its registers moves there. Port gates drive an SRAM and are
# placed by post_cts.tcl.
set band_top [expr {$north_y + [to_dbu $sram_height]}]
set band_bottom [to_dbu [dict get [lindex $columns 0] south y]]
set relocated 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [regexp {^u_bank\d+/u_clock_gate/} [$inst getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink [$output getITerms] {
    if {![$sink isInputSignal]} continue
    if {[[[$sink getInst] getMaster] isBlock]} {
      set count 0
      break
    }
    lassign [$sink getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
  set here [expr {$gate_y >= $band_top ? "upper" : ($gate_y <= $band_bottom ? "lower" : "middle")}]
  set there [expr {$y >= $band_top ? "upper" : ($y <= $band_bottom ? "lower" : "middle")}]
  if {$here eq $there} continue
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  incr relocated
}
if {$relocated} { puts "pre_cts: $relocated gates moved to the band of their registers" }

# SINKS BY GROUP
# Registers go to the column whose band holds them (bands split halfway across the channels between SRAM
# columns) or, east of the last SRAM column, to the east logic.
set ::boundaries {}
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
  set right [expr {[dict get [lindex $columns $index] sram_x] + $sram_width}]
  set next [dict get [lindex $columns [expr {$index + 1}]] sram_x]
  lappend ::boundaries [to_dbu [expr {($right + $next) / 2}]]
}
lappend ::boundaries $east_edge
proc group_of {x} {
  set index 0
  foreach boundary $::boundaries {
    if {$x < $boundary} { return "column$index" }
    incr index
  }
  return east
}

global clock_groups slice_clock_pins
set clock_groups [dict create]
set slice_clock_pins {}
set gates {}
# Gates on clk outside the banks' own are sinks of their register group, like a register
global clock_gates data_gates
set clock_gates {}
set data_gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq [dict get $plan slice master]} {
    lappend slice_clock_pins $iterm
  } elseif {[string match *dlclkp* [$master getName]] && ![regexp {^u_bank\d+/u_clock_gate/} [$inst getName]]} {
    lappend clock_gates $inst
    lassign [$iterm getAvgXY] found x y
    dict lappend clock_groups [group_of $x] $iterm
  } elseif {[string match *dlclkp* [$master getName]]} {
    lappend gates $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    dict lappend clock_groups [group_of $x] $iterm
  }
}
if {[llength $slice_clock_pins] != [llength $columns]} { error "pre_cts: [llength $slice_clock_pins] slice clock pins" }
if {[llength $gates] != 2 * [llength $columns]} { error "pre_cts: [llength $gates] clock gates" }
dict for {group sinks} $clock_groups { puts "pre_cts: $group [llength $sinks] registers" }

# SLICE TRUNK
set slice_pins [lsort -integer -index 1 [lmap iterm $slice_clock_pins { list $iterm [lindex [$iterm getAvgXY] 1] }]]
set slice_pin_x [lmap entry $slice_pins { lindex $entry 1 }]
set centre_x [expr {([lindex $slice_pin_x 1] + [lindex $slice_pin_x 2]) / 2}]
set west_half [expr {([lindex $slice_pin_x 0] + [lindex $slice_pin_x 1]) / 2}]
set east_half [expr {([lindex $slice_pin_x 2] + [lindex $slice_pin_x 3]) / 2}]
set slice_trunk [clock_path clock_slices $clock_net [list [list $west_x $pin_y] [list $west_x $channel_y] [list $centre_x $channel_y]]]
set halves [list \
  [clock_path clock_slices_west $slice_trunk [list [list $centre_x $channel_y] [list $centre_x $channel_y] [list $west_half $channel_y]]] \
  [clock_path clock_slices_east $slice_trunk [list [list $centre_x $channel_y] [list $centre_x $channel_y] [list $east_half $channel_y]]]]
set leaf_y [expr {$slice_y - 3 * [$trunk_master getHeight]}]
set index 0
foreach entry $slice_pins {
  lassign $entry iterm x
  set half [lindex $halves [expr {$index / 2}]]
  set half_x [expr {$index / 2 ? $east_half : $west_half}]
  set name "clock_[[$iterm getInst] getName]"
  set feed [clock_path ${name}_feed $half [list [list $half_x $channel_y] [list $x $channel_y]]]
  set leaf [clock_buffer $name $trunk_master $feed $x $leaf_y]
  $iterm disconnect
  $iterm connect $leaf
  incr index
}

# REGISTER TRUNK
set registers [clock_buffer clock_registers $trunk_master $clock_net [expr {$west_x}] [expr {($pin_y + $middle_y) / 2}]]
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set west_half [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_half [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set register_trunk [clock_path clock_columns $registers [list [list $west_x $middle_y] [list $centre_x $middle_y]]]
set halves [list \
  [clock_path clock_columns_west $register_trunk [list [list $centre_x $middle_y] [list $centre_x $middle_y] [list $west_half $middle_y]]] \
  [clock_path clock_columns_east $register_trunk [list [list $centre_x $middle_y] [list $centre_x $middle_y] [list $east_half $middle_y]]]]

# COLUMN ROOTS AND GATE TAPS
# An SRAM row lies between the channel under the slices, the middle channel and the row along the south edge, so
# a column's registers and a bank's gated registers get one root for each of these bands. A local tree then never
# reaches across an SRAM, where legalisation had put leaf buffers hundreds of microns from their registers.
set ::upper_y [expr {$north_y + [to_dbu $sram_height]}]
set ::lower_y [to_dbu [dict get [lindex $columns 0] south y]]
proc band_roots {net prefix} {
  set bands [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set band [expr {$y >= $::upper_y ? "upper" : ($y <= $::lower_y ? "lower" : "middle")}]
    dict lappend bands $band $iterm
  }
  set roots {}
  dict for {band sinks} $bands {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set root [clock_buffer ${prefix}_$band $::trunk_master $net \
      [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root
    }
    lappend roots $band $root $sinks
  }
  return $roots
}

global clock_roots
set clock_roots {}
set tree_nets {}
for {set index 0} {$index < [llength $columns]} {incr index} {
  set x [lindex $column_x $index]
  set half [lindex $halves [expr {$index / 2}]]
  set half_x [expr {$index / 2 ? $east_half : $west_half}]
  set node [clock_path clock_column${index}_feed $half [list [list $half_x $middle_y] [list $x $middle_y]]]
  set column_root [clock_buffer clock_column$index $trunk_master $node $x $middle_y]
  foreach iterm [dict get $clock_groups column$index] {
    $iterm disconnect
    $iterm connect $column_root
  }
  dict unset clock_groups column$index
  foreach {band root sinks} [band_roots $column_root clock_column$index] {
    lappend tree_nets [$root getName]
    dict set clock_roots column${index}_$band [$root getName]
    dict set clock_groups column${index}_$band $sinks
  }
  # UPPER FEED
  # The wire to the upper band's root runs round the column's north SRAM, about 1,000 um. Shared with the other
  # bands' roots behind one column root, it saw 0.495 ns of slew at ss after routing (run T18, column 3), and the
  # route stage's copy of the buffer was then routed again on met1 and met2. The upper root gets a copy of the
  # column root of its own here, so that the whole global route places its wire on the clock layers.
  set upper [$block findInst clock_column${index}_upper]
  if {$upper ne "NULL"} {
    set feed [clock_buffer clock_column${index}_upper_feed $trunk_master $node $x $middle_y]
    [$upper findITerm A] disconnect
    [$upper findITerm A] connect $feed
  }
}
foreach iterm $gates {
  set gate [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  regexp {u_bank(\d+)} [$gate getName] -> bank
  set column [string range [group_of $x] 6 end]
  set node [[[[$block findInst clock_column$column] findITerm A] getNet] getName]
  set tap [clock_buffer clock_bank${bank}_gate $gate_tap_master [$block findNet $node] $x [expr {$y + [to_dbu 6.0]}]]
  $iterm disconnect
  $iterm connect $tap
  # GATE DRIVER
  # A bank's clock gate (sdlclkp_4) feeds the roots of its gated registers' bands, one of them beyond the north
  # SRAM, and alone it saw 0.9 to 1.2 ns of slew at ss after routing (run T16). A clkbuf_16 beside the gate
  # drives those roots. Put in by the route stage instead (runs T16 to T18), the drivers' nets were routed again
  # incrementally, on up to 444 um of met1 and 417 um of met2, and their upper feeds stayed over the limit.
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap sink [$gated getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]
  foreach sink $sinks {
    if {[string match *dlclkp* [[[$sink getInst] getMaster] getName]]} { lappend data_gates [$sink getInst] }
  }
  set drive [clock_buffer clock_bank${bank}_drive $::drive_master $gated $x [expr {$y - [to_dbu 6.0]}]]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $drive
  }
  foreach {band root sinks} [band_roots $drive clock_bank$bank] {
    lappend tree_nets [$root getName]
    dict set clock_roots bank${bank}_$band [$root getName]
    dict set clock_groups bank${bank}_$band $sinks
  }
}

# EAST LOGIC ROOT
set east_x 0
set east_y 0
foreach iterm [dict get $clock_groups east] {
  lassign [$iterm getAvgXY] found x y
  incr east_x $x
  incr east_y $y
}
set count [llength [dict get $clock_groups east]]
set east_x [expr {$east_x / $count}]
set east_y [expr {$east_y / $count}]
set feed [clock_path clock_east_feed $registers [list [list $west_x $middle_y] [list $east_x $middle_y] [list $east_x $east_y]]]
set east_root [clock_buffer clock_east $trunk_master $feed $east_x $east_y]
foreach iterm [dict get $clock_groups east] {
  $iterm disconnect
  $iterm connect $east_root
}
lappend tree_nets [$east_root getName]
dict set clock_roots east [$east_root getName]

# GATED TREES
# Every gate below the bank gates must be a port gate, a gate on clk or a data gate on a bank's gated clock,
# so that none is left out of the tree. The output of each gate on clk and of each data gate is listed for a
# local tree of its own.
set port_gates [lmap entry $port_gate_pins { [lindex $entry 0] getInst }]
set known [lmap iterm $gates { $iterm getInst }]
lappend known {*}$clock_gates {*}$data_gates {*}$port_gates
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]] && [lsearch -exact $known $inst] < 0} {
    error "pre_cts: clock gate [$inst getName] is neither a bank, port, data nor clk gate"
  }
}
foreach gate [concat $clock_gates $data_gates] {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} { error "pre_cts: clock gate [$gate getName] drives nothing" }
  lappend tree_nets [$output getName]
}
if {[llength $known] > [llength $gates]} {
  puts "pre_cts: [llength $clock_gates] gates on clk, [llength $data_gates] data gates and [llength $port_gates] port gates"
}
# By default the tree builder gives the gates on a listed net a tree of their own, as it does macros, and moves
# the net's registers behind a new buffer. With insertion delays off, a gate's clock pin is clustered like a
# register's.
if {[llength $clock_gates] + [llength $data_gates]} { set ::env(CTS_ARGS) "$::env(CTS_ARGS) -no_insertion_delay" }

# LOCAL TREES
# Listed nets alone get a tree, so the trunks above keep their buffers as placed
global clock_tree_nets
set clock_tree_nets $tree_nets
# Gate outputs have escaped names (entry_clk\[3\]). As list elements they come in braces, which the tree builder
# takes as part of the name (CTS-0056), so the names go in as plain words.
if {[llength $clock_gates] + [llength $data_gates]} { set tree_nets [join $tree_nets] }
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
detailed_placement
puts "pre_cts: trunk buffers placed, local trees on [llength $tree_nets] nets"
