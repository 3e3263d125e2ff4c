# Metal-only change on the spare base: the overflow code (4095) of each macropixel is dropped like a code out of
# range. The logic is built from free spare cells only, no cell is added, removed, moved or resized, and the nets
# that it touches are routed again.
set reports $::env(METAL_REPORTS)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(METAL_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instance names without the escapes that the netlist reader keeps
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc instance {name} {
  if {![dict exists $::instances $name]} { error "metal_change: no instance $name" }
  return [dict get $::instances $name]
}

# FREE SPARES
# A spare is free while its output has no net
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> group index cell]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend free $cell $inst }
}
foreach cell [lsort [dict keys $free]] {
  puts "metal_change: [llength [dict get $free $cell]] free $cell"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A target is a point, or a list of points whose distances add up (the pins of a gate's nets)
proc distance {point inst} {
  lassign [centre $inst] sx sy
  if {[llength [lindex $point 0]] > 1} {
    set sum 0
    foreach each $point { incr sum [distance $each $inst] }
    return $sum
  }
  lassign $point x y
  return [expr {abs($sx - $x) + abs($sy - $y)}]
}

# RECONNECTION
# A used spare leaves dont_touch for its edit and gets it back after. Every net that gains or loses a pin is
# recorded, so that its wire can be destroyed and routed again.
set touched [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_change: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "metal_change: net $name exists" }
  return $net
}

proc driver_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "metal_change: [$inst getName]/$pin has no net" }
  return $net
}

# FUNCTIONS
# Each logic function can be built from several spare types, with the inputs that it leaves over tied to the
# group's own tie nets (0 low, 1 high). The first type is the natural one; each later one costs 15 um more in
# the choice below, so that it is taken only where the natural type is farther or used up. A term is a NAND of
# 2 to 4 code bits, its unused inputs tied high.
set functions {
  buf   {{buf_4 {A} {}} {mux2_2 {S} {A0 0 A1 1}} {xor2_2 {A} {B 0}}}
  inv   {{inv_2 {A} {}} {nor2_2 {A} {B 0}} {mux2_2 {S} {A0 1 A1 0}} {xor2_2 {A} {B 1}} {nand2_2 {A} {B 1}}}
  nor2  {{nor2_2 {A B} {}} {o21ai_2 {A1 A2} {B1 1}} {o22ai_2 {A1 A2} {B1 1 B2 1}} {nor3_2 {A B} {C 0}}
         {nor4_2 {A B} {C 0 D 0}}}
  nor3  {{nor3_2 {A B C} {}} {nor4_2 {A B C} {D 0}}}
  nand2 {{nand2_2 {A B} {}} {o21ai_2 {A1 B1} {A2 0}} {a21oi_2 {A1 A2} {B1 0}} {a22oi_2 {A1 A2} {B1 0 B2 0}}
         {o22ai_2 {A1 B1} {A2 0 B2 0}} {nand3_2 {A B} {C 1}} {nand4_2 {A B} {C 1 D 1}}}
  drive {{inv_2 {A} {}} {nand2_2 {A} {B 1}} {mux2_2 {S} {A0 1 A1 0}} {xor2_2 {A} {B 1}} {nor2_2 {A} {B 0}}}
  term  {{nand4_2 {A B C D} {}} {nand3_2 {A B C} {}} {nand2_2 {A B} {}} {a21oi_2 {A1 A2} {B1 0}}
         {a22oi_2 {A1 A2} {B1 0 B2 0}} {o21ai_2 {A1 B1} {A2 0}} {o22ai_2 {A1 B1} {A2 0 B2 0}}}
}
set alternative_cost [expr {15 * $dbu}]
proc option_of {function inst} {
  foreach option [dict get $::functions $function] {
    if {"sky130_fd_sc_hd__[lindex $option 0]" eq [[$inst getMaster] getName]} { return $option }
  }
  return {}
}
proc cost {function target inst} {
  set rank 0
  foreach option [dict get $::functions $function] {
    if {"sky130_fd_sc_hd__[lindex $option 0]" eq [[$inst getMaster] getName]} {
      return [expr {[distance $target $inst] + $rank * $::alternative_cost}]
    }
    incr rank
  }
  return -1
}
proc point {insts} { return [centroid $insts] }

# LOGIC OF EACH MACROPIXEL
# overflow = &captured_code. The code bits go to NAND terms beside the code registers, whose outputs meet in two
# NORs, P and Q; overflow_n = nand2(P, Q) and overflow its inverse. With drop_n the old D of the drop register
# inverted beside its driver:
#   mapped_n = nand2(old mapped D, overflow_n)
#   mapped D = not mapped_n                  = old mapped D and not overflow
#   carry_n  = nand2(old mapped D, overflow)
#   drop D   = nand2(drop_n, carry_n)        = old drop D or (old mapped D and overflow)
# Each old D reaches its register through two added gates, the last of which pulls up through parallel
# transistors (an inverter or a NAND), and the overflow logic, whose paths start at the code
# registers with time to spare, takes the depth. The reset is already in both old D terms. The old D drivers and
# the code registers, which are weak, drive spare inputs beside them only.
set macropixels {}
for {set macropixel 0} {$macropixel < 8} {incr macropixel} {
  set prefix g_macropixel\[$macropixel\]
  set codes {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend codes [instance "$prefix.u_macropixel/captured_code\[$bit\]\$_DFF_P_"]
  }
  set mapped [instance "$prefix.u_mapper/mapped\$_SDFF_PP0_"]
  set drop [instance "$prefix.u_mapper/mapped_drop\$_SDFF_PP0_"]
  dict set registers $macropixel [list $codes $mapped $drop]
  lappend macropixels $macropixel
}

# SPARE CHOICE
# A phase takes the closest gate and free spare pair first, over all macropixels, so that the spares near a
# crowded corner go to the gates nearest them. Then two gates of the phase swap their spares, or a gate takes a
# free spare, while that lowers the sum of costs. Phases run in the order of how much a gate's place matters:
# the inverters on the weak old D drivers, the gates that drive the registers' D, the buffers between them, the
# terms on the code registers, then the rest of the overflow logic.
set taken [dict create]
set chosen [dict create]
proc choose {gates} {
  set keys {}
  set pairs {}
  foreach gate $gates {
    lassign $gate key function target
    lappend keys $key
    dict set ::functions_of $key $function
    dict set ::targets $key $target
    foreach option [dict get $::functions $function] {
      set cell [lindex $option 0]
      if {![dict exists $::free $cell]} continue
      foreach inst [dict get $::free $cell] {
        if {[dict exists $::taken [$inst getName]]} continue
        lappend pairs [list [cost $function $target $inst] $key $inst]
      }
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair value key inst
    if {[dict exists $::chosen $key] || [dict exists $::taken [$inst getName]]} continue
    dict set ::chosen $key $inst
    dict set ::taken [$inst getName] $key
  }
  foreach key $keys {
    if {![dict exists $::chosen $key]} { error "metal_change: no free spare for $key ([dict get $::functions_of $key])" }
  }
  set better 1
  while {$better} {
    set better 0
    foreach key $keys {
      set function [dict get $::functions_of $key]
      foreach option [dict get $::functions $function] {
        set cell [lindex $option 0]
        if {![dict exists $::free $cell]} continue
        foreach spare [dict get $::free $cell] {
          set current [dict get $::chosen $key]
          if {$spare eq $current} continue
          set other [expr {[dict exists $::taken [$spare getName]] ? [dict get $::taken [$spare getName]] : ""}]
          if {$other ne "" && [lsearch -exact $keys $other] < 0} continue
          set before [cost $function [dict get $::targets $key] $current]
          set after [cost $function [dict get $::targets $key] $spare]
          if {$other ne ""} {
            set other_function [dict get $::functions_of $other]
            set back [cost $other_function [dict get $::targets $other] $current]
            if {$back < 0} continue
            set before [expr {$before + [cost $other_function [dict get $::targets $other] $spare]}]
            set after [expr {$after + $back}]
          }
          if {$after < $before} {
            dict set ::chosen $key $spare
            dict set ::taken [$spare getName] $key
            if {$other ne ""} {
              dict set ::chosen $other $current
              dict set ::taken [$current getName] $other
            } else {
              dict unset ::taken [$current getName]
            }
            set better 1
          }
        }
      }
    }
  }
}

# Phase 1: the inverter beside the old drop D's driver, a drive-1 AOI in most macropixels
foreach role {drop_n} register {drop} {
  set gates {}
  foreach macropixel $macropixels {
    set flop [lindex [dict get $registers $macropixel] [lsearch {codes mapped drop} $register]]
    lappend gates [list $macropixel,$role inv [centre [[driver_net $flop D] getFirstOutput]]]
  }
  choose $gates
}

# Phase 2: the NAND2s on the old mapped D beside its driver, whose net they load, then the gates that drive the
# registers' D: the mapped register's between its NAND2 and the register, the drop register's where its pins'
# nets are shortest in sum, the register's counted twice
set gates {}
foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  set driver [centre [[driver_net $mapped D] getFirstOutput]]
  lappend gates [list $macropixel,mapped_n nand2 $driver]
  lappend gates [list $macropixel,carry_n nand2 $driver]
}
choose $gates
set gates {}
foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  lappend gates [list $macropixel,mapped_d drive [list [centre [dict get $chosen $macropixel,mapped_n]] [centre $mapped]]]
  lappend gates [list $macropixel,drop_d nand2 [list [centre [dict get $chosen $macropixel,drop_n]] \
    [centre [dict get $chosen $macropixel,carry_n]] [centre $drop] [centre $drop]]]
}
choose $gates

# Phase 3: a net of the D logic that spans more than 100 um (carry_n to the drop register's gate, or that gate to
# the drop register) gets a spare buffer within 40 um of its driver; a farther buffer would only move the long
# wire onto the weaker driver, so the net then goes without one
set buffer_reach [expr {100 * $dbu}]
set buffer_near [expr {40 * $dbu}]
set gates {}
foreach macropixel $macropixels {
  set drop [lindex [dict get $registers $macropixel] 2]
  set from [dict get $chosen $macropixel,carry_n]
  if {[distance [centre [dict get $chosen $macropixel,drop_d]] $from] > $buffer_reach} {
    lappend gates [list $macropixel,carry_buf buf [centre $from]]
  }
  if {[distance [centre $drop] [dict get $chosen $macropixel,drop_d]] > $buffer_reach} {
    lappend gates [list $macropixel,drop_buf buf [centre [dict get $chosen $macropixel,drop_d]]]
  }
}
if {[llength $gates]} { choose $gates }
foreach gate $gates {
  set key [lindex $gate 0]
  if {[distance [lindex $gate 2] [dict get $chosen $key]] > $buffer_near} {
    puts "metal_change: $key left without a buffer, the nearest free one lies [expr {[distance [lindex $gate 2] [dict get $chosen $key]] / $dbu}] um away"
    dict unset taken [[dict get $chosen $key] getName]
    dict unset chosen $key
  }
}

# Phase 4: the terms. The macropixels take turns, each taking the free term spare that costs least for it: its
# distance from the centroid of the macropixel's code registers, 20 um for each input short of four, and 20 um
# for each input more than the bits left. Then each bit goes to the nearest term with an input left, closest pairs first.
set slots {nand4_2 4 nand3_2 3 nand2_2 2 a21oi_2 2 a22oi_2 2 o21ai_2 2 o22ai_2 2}
set step [expr {20 * $dbu}]
foreach macropixel $macropixels {
  dict set need $macropixel 12
  dict set terms $macropixel {}
}
set turn 1
while {$turn} {
  set turn 0
  foreach macropixel $macropixels {
    if {[dict get $need $macropixel] <= 0} continue
    set turn 1
    set target [point [lindex [dict get $registers $macropixel] 0]]
    set best {}
    set best_cost -1
    dict for {cell count} $slots {
      if {![dict exists $free $cell]} continue
      foreach inst [dict get $free $cell] {
        if {[dict exists $taken [$inst getName]]} continue
        set value [expr {[distance $target $inst] + $step * (4 - $count) \
          + $step * max(0, $count - [dict get $need $macropixel])}]
        if {$best_cost < 0 || $value < $best_cost} { set best $inst; set best_cost $value; set best_count $count }
      }
    }
    if {$best eq ""} { error "metal_change: no free term spare for macropixel $macropixel" }
    set index [llength [dict get $terms $macropixel]]
    set key $macropixel,term$index
    dict set chosen $key $best
    dict set taken [$best getName] $key
    dict set functions_of $key term
    dict set targets $key $target
    dict lappend terms $macropixel $key
    dict set need $macropixel [expr {[dict get $need $macropixel] - $best_count}]
  }
}
foreach macropixel $macropixels {
  set codes [lindex [dict get $registers $macropixel] 0]
  set keys [dict get $terms $macropixel]
  if {[llength $keys] > 6} { error "metal_change: macropixel $macropixel needs [llength $keys] terms" }
  set pairs {}
  foreach flop $codes {
    foreach key $keys {
      lappend pairs [list [distance [centre $flop] [dict get $chosen $key]] $flop $key]
    }
  }
  set left [dict create]
  foreach key $keys { dict set left $key [dict get $slots [regsub {^sky130_fd_sc_hd__} [[[dict get $chosen $key] getMaster] getName] {}]] }
  set placed [dict create]
  foreach key $keys { dict set bits $key {} }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair value flop key
    if {[dict exists $placed [$flop getName]] || [dict get $left $key] == 0} continue
    dict set placed [$flop getName] 1
    dict lappend bits $key $flop
    dict incr left $key -1
  }
  # The terms split into P and Q by x, at most three each
  set ordered [lsort -integer -index 1 [lmap key $keys {list $key [lindex [centre [dict get $chosen $key]] 0]}]]
  set half [expr {([llength $ordered] + 1) / 2}]
  dict set halves $macropixel,p [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
  dict set halves $macropixel,q [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
}

# Phase 5: the overflow inverter beside carry_n, then the NAND2 of P and Q between its two loads, then P and Q
# beside that, so that each drives a short net
set gates {}
foreach macropixel $macropixels {
  lappend gates [list $macropixel,overflow inv [centre [dict get $chosen $macropixel,carry_n]]]
}
choose $gates
set gates {}
foreach macropixel $macropixels {
  lappend gates [list $macropixel,overflow_n nand2 [list [centre [dict get $chosen $macropixel,overflow]] \
    [centre [dict get $chosen $macropixel,mapped_n]]]]
}
choose $gates
set gates {}
foreach macropixel $macropixels {
  foreach half {p q} {
    set members [dict get $halves $macropixel,$half]
    set function [lindex {{} inv nor2 nor3} [llength $members]]
    lappend gates [list $macropixel,$half $function [centre [dict get $chosen $macropixel,overflow_n]]]
  }
}
choose $gates

# CONNECTIONS
# The inputs that a function leaves over go to the tie net of the needed level from the spare's own group
set used_spares {}
proc tie_net {inst level} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set suffix [expr {$level ? "hi" : "lo"}]
  foreach net [$::block getNets] {
    if {[regexp "^spare_tie_${group}_\\d+_$suffix\$" [$net getName]]} { return $net }
  }
  error "metal_change: group $group has no $suffix tie net"
}
proc use {key inputs output} {
  set inst [dict get $::chosen $key]
  set function [dict get $::functions_of $key]
  lassign [option_of $function $inst] cell pins ties
  if {[llength $inputs] > [llength $pins]} { error "metal_change: $key has [llength $inputs] inputs for $cell" }
  $inst setDoNotTouch 0
  foreach pin $pins net $inputs {
    if {$net eq ""} { lappend ties $pin 1; continue }
    connect $inst $pin $net
  }
  foreach {pin level} $ties {
    set net [tie_net $inst $level]
    if {[[$inst findITerm $pin] getNet] ne $net} { connect $inst $pin $net }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { connect $inst [[$iterm getMTerm] getName] $output }
  }
  $inst setDoNotTouch 1
  lassign [split $key ,] macropixel role
  lappend ::used_spares [list $inst $macropixel $role $function]
}

foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  set mapped_d [driver_net $mapped D]
  set drop_d [driver_net $drop D]

  set drop_n [new_net "metal_overflow_${macropixel}_drop_n"]
  use $macropixel,drop_n [list $drop_d] $drop_n

  set index 0
  foreach key [dict get $terms $macropixel] {
    set net [new_net "metal_overflow_${macropixel}_term$index"]
    dict set term_net $key $net
    use $key [lmap flop [dict get $bits $key] {driver_net $flop Q}] $net
    incr index
  }
  foreach half {p q} {
    set net [new_net "metal_overflow_${macropixel}_$half"]
    dict set half_net $half $net
    use $macropixel,$half [lmap key [dict get $halves $macropixel,$half] {dict get $term_net $key}] $net
  }

  set overflow_n [new_net "metal_overflow_${macropixel}_overflow_n"]
  use $macropixel,overflow_n [list [dict get $half_net p] [dict get $half_net q]] $overflow_n
  set overflow [new_net "metal_overflow_${macropixel}_overflow"]
  use $macropixel,overflow [list $overflow_n] $overflow

  set mapped_n [new_net "metal_overflow_${macropixel}_mapped_n"]
  use $macropixel,mapped_n [list $mapped_d $overflow_n] $mapped_n
  set mapped_new [new_net "metal_overflow_${macropixel}_mapped_d"]
  use $macropixel,mapped_d [list $mapped_n] $mapped_new
  set carry_n [new_net "metal_overflow_${macropixel}_carry_n"]
  use $macropixel,carry_n [list $mapped_d $overflow] $carry_n
  if {[dict exists $chosen $macropixel,carry_buf]} {
    set carry_far [new_net "metal_overflow_${macropixel}_carry_buf"]
    use $macropixel,carry_buf [list $carry_n] $carry_far
    set carry_n $carry_far
  }
  set drop_new [new_net "metal_overflow_${macropixel}_drop_d"]
  if {[dict exists $chosen $macropixel,drop_buf]} {
    set drop_near [new_net "metal_overflow_${macropixel}_drop_pre"]
    use $macropixel,drop_d [list $drop_n $carry_n] $drop_near
    use $macropixel,drop_buf [list $drop_near] $drop_new
  } else {
    use $macropixel,drop_d [list $drop_n $carry_n] $drop_new
  }

  $mapped setDoNotTouch 0
  connect $mapped D $mapped_new
  $drop setDoNotTouch 0
  connect $drop D $drop_new
}
puts "metal_change: [llength $used_spares] spares used, [dict size $touched] nets touched"
set spares_by_type [dict create]
foreach entry $used_spares { dict incr spares_by_type [[[lindex $entry 0] getMaster] getName] }
dict for {type count} $spares_by_type { puts "metal_change: $count $type" }

# RECORD
set record [open $reports/metal_change.tsv w]
puts $record "macropixel\trole\tfunction\tinstance\tcell\tx_um\ty_um\tdistance_um\tnets"
foreach entry $used_spares {
  lassign $entry inst macropixel role function
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $record [format "%d\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.1f\t%s" $macropixel $role $function [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double([distance [dict get $targets $macropixel,$role] $inst]) / $dbu}] [join $nets " "]]
}
close $record

# WIRES
# A tie net whose every load now serves the change keeps only its tie output: such a net is taken away, since a
# net with one pin gets no route guide (DRT-0222)
set emptied {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || ![string match spare_tie_* $name]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch 1
    }
    odb::dbNet_destroy $net
    lappend emptied $name
  }
}
puts "metal_change: [llength $emptied] tie nets left without loads and taken away: $emptied"
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}

# ROUTING
# As in the late change's repair rounds, with the slice's edge margins blocked. No antenna diode may be added, so
# a violation is reported and left to the sign-off's antenna check.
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

# A trial of the choice stops here, with the timing and electrical figures on global-route parasitics
if {[info exists ::env(METAL_TRIAL)]} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  source $::env(METAL_TRIAL)
  foreach inst [$block getInsts] {
    if {![regexp {u_mapper/mapped(_drop)?\$} [$inst getName]]} continue
    set path [lindex [find_timing_paths -path_delay max -to [sta::find_pin "[$inst getName]/D"]] 0]
    puts [format "trial: %-46s setup %7.3f" [$inst getName] [get_property $path slack]]
  }
  puts "trial: worst setup [format %.3f [sta::worst_slack -max]]"
  report_check_types -max_slew -max_capacitance -violators
  if {[info exists ::env(METAL_TRIAL_EXTRA)]} { source $::env(METAL_TRIAL_EXTRA) }
  exit
}
set route_args [list -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A diode would be a new cell, so an antenna violation is repaired by jumpers to a higher layer only. Run before
# detailed routing, the jumpers left a mapper pin with no access point (DRT-1231).
if {[repair_antennas -iterations 5 -ratio_margin 30 -jumper_only -allow_congestion]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/metal_antennas.log
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

set record [open $reports/metal_rerouted.txt w]
puts $record [join $rerouted \n]
close $record
puts "metal_change: [llength $rerouted] nets routed again"
write_db $::env(METAL_DB_OUT)
