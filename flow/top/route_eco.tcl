set block [ord::get_db_block]
set ::eco_dir $::env(RESULTS_DIR)/route_eco
file mkdir $::eco_dir

# NET NAMES
# The trunk, scan-enable and repeater nets carry their driver's instance name. A SPEF reader takes a node
# "name:index" of such a net for a pin of the instance and drops it (STA-1652), so those nets are renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename "[$net getName]_net"
  incr renamed
}
puts "route_eco: $renamed nets renamed apart from their drivers"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_named.odb

# ROUTED PARASITICS
# Extraction runs in a session of its own on the database as written. Run in this session it rewrote the
# router's wires, which the router could then not read back (DRT-1010, non-orthogonal wires at macro pins).
proc extract_corners {database tag} {
  set folder $::eco_dir/$tag
  file mkdir $folder
  exec env EXTRACT_DB=$database EXTRACT_DIR=$folder openroad -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit $::env(TOP_FLOW_DIR)/route_extract.tcl > $folder/extract.log 2>@1
  foreach corner {slow fast} { read_spef -corner $corner $folder/$corner.spef }
}

proc misses {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [check_antennas]
}

set ::clock_tree_built 1
source $::env(TOP_SDC)
extract_corners $::env(RESULTS_DIR)/5_2_route_named.odb routed
lassign [misses] slews capacitances antennas
puts "route_eco: after detailed routing $slews slew, $capacitances capacitance and $antennas antenna misses"
if {$slews + $capacitances + $antennas == 0} {
  puts "route_eco: nothing to repair"
  return
}

# REPAIR
# Cells already placed are locked, so that only the repair's new, moved and resized cells move in legalisation.
# Every net with a new, moved or resized cell on it loses its wires and is routed again; the router could not
# read back a kept wire whose pins had moved (DRT-1010).
source $::env(TOP_FLOW_DIR)/pre_global_route.tcl

# The platform's list is set again here, because this session has none: on run T17 the repair took a probe cell as
# a buffer, whose met5 pin shorted to the supply grid. Delay cells are kept out as well: on run T16 the repair took
# clkdlybuf4s15_1 as fanout buffers on a bank's data net.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* \
  sky130_fd_sc_hd__dlymetal*]

# The tree's non-default rules come off before global routing starts again: with them on, the incremental
# global route of the moved clock leaves ran over 25 minutes on one thread without an end
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# ROUNDS
# Antenna diodes go in after the repair and load the nets that it has just sized, so a second round repairs the
# routed result again on its own extraction (run T17: 80 slew misses after one round, most of them diode inputs).
# Every round routes again each net at a port or macro pin, which moves their slews: on run T21, nets that the
# first round had left at 0.498 to 0.502 ns came out of the second at up to 0.512 ns. A third round takes what
# the second leaves, and the rounds end once nothing is left, antennas included.
set parasitics routed
for {set round 1} {$round <= 3} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  if {$round == 1} {
    # TRUNK FORKS
    # A trunk buffer that drives both halves of an H carries twice a segment's wire. Where its loads see more than
    # 0.45 ns at ss, a copy of the buffer beside it takes one half, so the stage count and the balance stay.
    set cloned 0
    foreach inst [$block getInsts] {
      if {![string match clock_* [$inst getName]] || [string match clock_delay* [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      set trunk_loads {}
      set worst 0.0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clock_* [$load getName]]} { lappend trunk_loads $iterm }
        set slew [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {[llength $trunk_loads] < 2 || $worst <= 0.45} continue
      foreach iterm [lrange $trunk_loads 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_fork$cloned"]
        set half [odb::dbNet_create $block "[$inst getName]_fork${cloned}_net"]
        $half setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $half
        $iterm disconnect
        $iterm connect $half
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr cloned
      }
      puts [format "route_eco: %s drives %d trunk buffers at %.3f ns, split" [$inst getName] [llength $trunk_loads] $worst]
    }

    # GATE DRIVERS
    # A bank's clock gate drives the roots of its gated registers' bands, one of them beyond the SRAM, and its weak
    # output then saw 0.9 to 1.4 ns of slew at ss (run T16). Where a gate's loads see more than 0.45 ns, a strong
    # buffer right beside the gate takes them all.
    set gate_buffers 0
    foreach inst [$block getInsts] {
      if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm GCLK] getNet]
      set worst 0.0
      set loads {}
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {$worst <= 0.45} continue
      set name "[string map {/ _} [$inst getName]]_drive"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
      set driven [odb::dbNet_create $block ${name}_net]
      $driven setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
      }
      [$buffer findITerm A] connect $output
      [$buffer findITerm X] connect $driven
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr gate_buffers
      puts [format "route_eco: %s drives %d loads at %.3f ns, buffered" [$inst getName] [llength $loads] $worst]
    }
  }

  # Placement estimates, then the extracted parasitics over them, so that a net which the repair makes or changes
  # is estimated again from placement. Without an estimate such a net had no wire at all (EST-0027, wire load
  # models): on run T16 the repair's own new buffers were left 500 to 700 um from their loads, up to 177 fF. The
  # estimate comes after the edits above, which would otherwise leave nets marked stale and stop the repair
  # (EST-0104). The forked and buffered clock nets keep their extraction from before the edit, which overstates
  # their load.
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::eco_dir/$parasitics/$corner.spef }
  # The margin leaves room for the next routing of the nets at ports and macro pins (see ROUNDS)
  repair_design -slew_margin 20 -cap_margin 20

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    puts "route_eco: round $round changed nothing"
    break
  }
  set changed [dict size $touched]

  # The router also stops on kept wires of nets that reach a port or a macro pin off the track grid (DRT-1010,
  # non-orthogonal wire), so those nets are routed again as well
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set edge [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set edge 1 } }
    if {$edge} { dict set touched [$net getName] $net }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route_eco: round $round added [expr {[llength [$block getInsts]] - [dict size $before]}] cells,\
    $changed nets changed, [dict size $touched] nets to route again"
  global_route -end_incremental
  global_connect

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  detailed_route {*}$arguments
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    # One iteration a call added 11 diodes and left net14058 into u_slice2/scan_in[3] at a met5 side-area ratio
    # of 15,253 against 11,676 after three calls (run T21). The global route stage repairs with these settings.
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route {*}$arguments
  }

  set parasitics repaired_$round
  orfs_write_db $::eco_dir/$parasitics.odb
  extract_corners $::eco_dir/$parasitics.odb $parasitics
  lassign [misses] slews capacitances antennas
  puts "route_eco: after round $round $slews slew, $capacitances capacitance and $antennas antenna misses"
  if {$slews + $capacitances + $antennas == 0} break
}
