# Metal-only change on the spare base: the overflow code (4095) of each macropixel is dropped like a code out of
# range, through a flag registered beside the mapper's registers. The logic is built from free spare cells only,
# no cell is added, removed, moved or resized, and the nets that it touches are routed again.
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

# A target is a point, a list of points whose distances add up (the pins of a gate's nets), or a list that
# begins with "nearest", whose distance is that of its nearest point (the pins of one net that a gate joins)
proc distance {point inst} {
  lassign [centre $inst] sx sy
  if {[lindex $point 0] eq "nearest"} {
    set best -1
    foreach each [lrange $point 1 end] {
      set value [distance $each $inst]
      if {$best < 0 || $value < $best} { set best $value }
    }
    return $best
  }
  if {[llength [lindex $point 0]] > 1} {
    set sum 0
    foreach each $point { incr sum [distance $each $inst] }
    return $sum
  }
  lassign $point x y
  return [expr {abs($sx - $x) + abs($sy - $y)}]
}

# The pins of a register's output net that stay on it, as a nearest target: the register and its scan load
proc kept_pins {inst} {
  set points [list nearest [centre $inst]]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend points [centre [$iterm getInst]] }
  }
  return $points
}

# Every pin of a net, as a nearest target
proc net_pins {net} {
  return [concat nearest [lmap iterm [$net getITerms] {centre [$iterm getInst]}]]
}

# RECONNECTION
# A used spare leaves dont_touch for its edit and gets it back after. Every net that gains or loses a pin is
# recorded, so that its wire can be destroyed and routed again.
set touched [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_change: [$inst getName] has no pin $pin" }
  set hold [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $hold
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
# 2 to 4 code bits, its unused inputs tied high. The MUX2s are kept for the scan MUX2s, and the NAND types for the
# terms. An inverter that drives a long net is an inv_2 or an XOR2, one that drives a gate beside it may be a NOR.
set functions {
  buf   {{buf_4 {A} {}} {xor2_2 {A} {B 0}}}
  strong_buf {{buf_4 {A} {}}}
  strong {{inv_2 {A} {}}}
  inv   {{inv_2 {A} {}} {xor2_2 {A} {B 1}}}
  near  {{inv_2 {A} {}} {xor2_2 {A} {B 1}} {nor2_2 {A} {B 0}} {nor3_2 {A} {B 0 C 0}} {nor4_2 {A} {B 0 C 0 D 0}}}
  nor2  {{nor2_2 {A B} {}} {o21ai_2 {A1 A2} {B1 1}} {o22ai_2 {A1 A2} {B1 1 B2 1}} {nor3_2 {A B} {C 0}}
         {nor4_2 {A B} {C 0 D 0}}}
  nor3  {{nor3_2 {A B C} {}} {nor4_2 {A B C} {D 0}}}
  nor4  {{nor4_2 {A B C D} {}}}
  nand2 {{nand2_2 {A B} {}} {o21ai_2 {A1 B1} {A2 0}} {a21oi_2 {A1 A2} {B1 0}} {a22oi_2 {A1 A2} {B1 0 B2 0}}
         {o22ai_2 {A1 B1} {A2 0 B2 0}} {nand3_2 {A B} {C 1}} {nand4_2 {A B} {C 1 D 1}}}
  gate  {{nor2_2 {A B} {}} {o21ai_2 {A1 A2} {B1 1}} {o22ai_2 {A1 A2} {B1 1 B2 1}}}
  aoi21 {{a21oi_2 {A1 A2 B1} {}} {a22oi_2 {A1 A2 B1} {B2 1}}}
  mux   {{mux2_2 {A0 A1 S} {}}}
  flop  {{dfxtp_2 {D CLK} {}} {dfrtp_2 {D CLK} {RESET_B 1}}}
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
# overflow = &captured_code, from NAND terms of 2 to 4 code bits beside the code registers, whose outputs meet in
# one NOR (up to four terms), or in a NOR of some, its inverter and a NOR of that and the rest. The flag register
# is a spare flip-flop on the mapper registers' leaf clock net, behind a spare MUX2 that takes a scan chain link
# while scan_en is high. The mapper's registers and their D logic stay as they are, and their outputs are gated
# in the next cycle:
#   drop_n   = a21oi(mapped, flag, mapped_drop)
#   strobe   = not drop_n              = mapped_drop or (mapped and flag)
#   mapped_n = not mapped
#   push     = nor2(mapped_n, flag)    = mapped and not flag
# push takes over every load of the mapped register's Q but scan inputs, and strobe every load of the drop
# register's Q but scan inputs. A register with a weak output drives only gates beside it, and a gate with a weak
# pull-up (a NOR or an AOI) drives only a gate beside it, or a load that a register drove before.
set macropixels {}
set scan_moves [dict create]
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

# Loads of a register's Q, scan inputs apart. A repair buffer on the net moves with the rest, and a scan input
# that it drives is recorded, so that the chain can be put back onto the register itself: the gate in front
# of the buffer would otherwise cut the chain whenever the flag is set.
proc functional_loads {inst} {
  set net [driver_net $inst Q]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    lappend loads $iterm
    set load [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_} [[$load getMaster] getName]]} {
      foreach scan [buffered_scan_inputs [[$load findITerm X] getNet]] { dict lappend ::scan_moves [$inst getName] $scan }
    }
  }
  if {[llength [$net getBTerms]]} { error "metal_change: [$inst getName] drives a port" }
  if {![llength $loads]} { error "metal_change: [$inst getName] has no functional load" }
  return $loads
}

proc buffered_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {__(buf|clkbuf)_} [[$load getMaster] getName]]} {
      set found [concat $found [buffered_scan_inputs [[$load findITerm X] getNet]]]
    }
  }
  return $found
}

# A chain link is a flop whose Q drives exactly one scan input, that of the next flop in the chain
proc scan_successor {inst} {
  set found {}
  foreach iterm [[driver_net $inst Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
  }
  if {[llength $found] != 1} { return "" }
  return [lindex $found 0]
}

# Chains of the frozen flops, from the slice's stitching report
set chain_of [dict create]
set report [open $::env(METAL_CHAIN_REPORT)]
while {[gets $report line] >= 0} {
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { error "metal_change: unparsed stitching line '$line'" }
  dict set chain_of [string map {\\ {}} $name] $chain
}
close $report

proc code_bit {flop} {
  if {![regexp {captured_code\[(\d+)\]} [string map {\\ {}} [$flop getName]] -> bit]} {
    error "metal_change: [$flop getName] is no code register"
  }
  return $bit
}

proc load_point {iterms} {
  return [lmap iterm $iterms {centre [$iterm getInst]}]
}

foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  dict set push_loads $macropixel [functional_loads $mapped]
  dict set strobe_loads $macropixel [functional_loads $drop]
}

# SPARE CHOICE
# A phase takes the closest gate and free spare pair first, over all macropixels, so that the spares near a
# crowded corner go to the gates nearest them. Then two gates of the phase swap their spares, or a gate takes a
# free spare, while that lowers the sum of costs. Phases run in the order of how much a gate's place matters.
set taken [dict create]
set chosen [dict create]
proc choose {gates {required 1}} {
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
    if {[dict exists $::chosen $key]} continue
    if {$required} { error "metal_change: no free spare for $key ([dict get $::functions_of $key])" }
    set keys [lsearch -all -inline -not -exact $keys $key]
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

# Phase 1: the flag registers beside their mapped registers, whose leaf clock net they join
set gates {}
foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  lappend gates [list $macropixel,flag flop [centre $mapped]]
}
choose $gates

# Phase 2: the gates on the mapper registers' weak outputs. The AOI goes where it adds least wire to the drop
# register's net, the strobe inverter (an inv_2, since it drives the register's old loads) beside the AOI, and
# push and its inverter beside the mapped register. Where the mapped register's net lies more than 60 um from the
# AOI, a buf_4 beside the register drives the AOI's mapped input.
set copy_reach [expr {60 * $dbu}]
set gates {}
foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  set drop_pins [kept_pins $drop]
  lappend gates [list $macropixel,drop_n aoi21 [list $drop_pins $drop_pins [centre [dict get $chosen $macropixel,flag]]]]
}
choose $gates
set gates {}
foreach macropixel $macropixels {
  lappend gates [list $macropixel,strobe strong [centre [dict get $chosen $macropixel,drop_n]]]
}
choose $gates
set gates {}
foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  lappend gates [list $macropixel,push gate [list [centre $mapped] [centre $mapped] \
    [centre [dict get $chosen $macropixel,flag]]]]
}
choose $gates
set gates {}
foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  lappend gates [list $macropixel,mapped_n near [list [centre $mapped] [centre [dict get $chosen $macropixel,push]]]]
  if {[distance [kept_pins $mapped] [dict get $chosen $macropixel,drop_n]] > $copy_reach} {
    lappend gates [list $macropixel,mapped_copy strong_buf [kept_pins $mapped]]
  }
}
choose $gates 0
foreach macropixel $macropixels {
  if {![dict exists $chosen $macropixel,mapped_n]} { error "metal_change: no free spare for $macropixel,mapped_n" }
}

# Phase 3: the terms. Each code bit takes the nearest term spare, closest pairs first: a term that its
# macropixel has opened while it has an input left, or a free one, which the bit then opens for its macropixel.
# Distances count from the nearest pin of the bit's net, since the new branch is what adds to the register's
# load. Opening costs 10 um for each input short of four, so that wide terms are opened first where they lie as
# near, and 30 um more for a fifth term or later, which needs two more gates in the AND. A macropixel opens at
# most seven terms, the most that its AND can take.
set slots {nand4_2 4 nand3_2 3 nand2_2 2 a21oi_2 2 a22oi_2 2 o21ai_2 2 o22ai_2 2}
set opening [expr {10 * $dbu}]
set fifth [expr {30 * $dbu}]
set candidates {}
dict for {cell count} $slots {
  if {![dict exists $free $cell]} continue
  foreach inst [dict get $free $cell] {
    if {![dict exists $taken [$inst getName]]} { lappend candidates [list $inst $count] }
  }
}
set pairs {}
foreach macropixel $macropixels {
  foreach flop [lindex [dict get $registers $macropixel] 0] {
    set pins [net_pins [driver_net $flop Q]]
    dict set code_pins [$flop getName] $pins
    foreach candidate $candidates {
      lassign $candidate inst count
      lappend pairs [list [distance $pins $inst] $macropixel $flop $inst $count]
    }
  }
}
foreach macropixel $macropixels { dict set terms $macropixel {} }
set placed [dict create]
set left [dict create]
set open_for [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair value macropixel flop inst count
  if {[dict exists $placed [$flop getName]]} continue
  set name [$inst getName]
  if {[dict exists $open_for $name]} {
    if {[dict get $open_for $name] != $macropixel || [dict get $left $name] == 0} continue
  } else {
    if {[dict exists $taken $name] || [llength [dict get $terms $macropixel]] >= 7} continue
    # Open only if no open term of the macropixel with an input left lies within the opening cost
    set nearer 0
    set penalty [expr {$opening * (4 - $count) + ([llength [dict get $terms $macropixel]] >= 4 ? $fifth : 0)}]
    foreach key [dict get $terms $macropixel] {
      set term [dict get $chosen $key]
      if {[dict get $left [$term getName]] > 0 &&
          [distance [dict get $code_pins [$flop getName]] $term] <= $value + $penalty} { set nearer 1 }
    }
    if {$nearer} continue
    set key $macropixel,term[llength [dict get $terms $macropixel]]
    dict set chosen $key $inst
    dict set taken $name $key
    dict set functions_of $key term
    dict set targets $key [centre $flop]
    dict lappend terms $macropixel $key
    dict set open_for $name $macropixel
    dict set left $name $count
    dict set bits $key {}
  }
  dict set placed [$flop getName] 1
  dict lappend bits [dict get $taken $name] $flop
  dict incr left $name -1
}
# A bit that passed over a free spare for an open term that others then filled takes the nearest term with an
# input left, or opens the nearest free spare
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair value macropixel flop inst count
  if {[dict exists $placed [$flop getName]]} continue
  set best ""
  foreach key [dict get $terms $macropixel] {
    set term [dict get $chosen $key]
    if {[dict get $left [$term getName]] == 0} continue
    set distance [distance [dict get $code_pins [$flop getName]] $term]
    if {$best eq "" || $distance < $best_distance} { set best $key; set best_distance $distance }
  }
  set name [$inst getName]
  if {$best eq "" || $best_distance > $value} {
    if {[dict exists $taken $name] || [llength [dict get $terms $macropixel]] >= 7} {
      if {$best eq ""} continue
    } else {
      set best $macropixel,term[llength [dict get $terms $macropixel]]
      dict set chosen $best $inst
      dict set taken $name $best
      dict set functions_of $best term
      dict set targets $best [centre $flop]
      dict lappend terms $macropixel $best
      dict set open_for $name $macropixel
      dict set left $name $count
      dict set bits $best {}
    }
  }
  dict set placed [$flop getName] 1
  dict lappend bits $best $flop
  dict incr left [[dict get $chosen $best] getName] -1
}
foreach macropixel $macropixels {
  set count 0
  foreach key [dict get $terms $macropixel] { incr count [llength [dict get $bits $key]] }
  if {$count != 12} { error "metal_change: macropixel $macropixel has $count of its 12 code bits in terms" }
}

# Phase 4: the AND of the terms. Up to four terms meet in one NOR. Five to seven meet in a NOR of the three
# nearest it and the inverted NOR of the rest, the inverter beside the second NOR, whose output it drives to the
# first. The term NANDs drive the long nets to the NORs.
foreach macropixel $macropixels {
  set keys [dict get $terms $macropixel]
  set term_points [lmap key $keys {centre [dict get $chosen $key]}]
  if {[llength $keys] <= 4} {
    set function [lindex {{} near nor2 nor3 nor4} [llength $keys]]
    choose [list [list $macropixel,overflow $function $term_points]]
    dict set near $macropixel $keys
    continue
  }
  if {[llength $keys] > 7} { error "metal_change: macropixel $macropixel needs [llength $keys] terms" }
  choose [list [list $macropixel,overflow nor4 $term_points]]
  set overflow [dict get $chosen $macropixel,overflow]
  set ordered [lsort -integer -index 1 [lmap key $keys {list $key [distance [centre $overflow] [dict get $chosen $key]]}]]
  dict set near $macropixel [lmap entry [lrange $ordered 0 2] {lindex $entry 0}]
  dict set far $macropixel [lmap entry [lrange $ordered 3 end] {lindex $entry 0}]
  set points [lmap key [dict get $far $macropixel] {centre [dict get $chosen $key]}]
  set function [lindex {{} near nor2 nor3 nor4} [llength [dict get $far $macropixel]]]
  choose [list [list $macropixel,far $function [concat [list [centre $overflow]] $points]]]
  choose [list [list $macropixel,far_n inv [centre [dict get $chosen $macropixel,far]]]]
}

# Phase 5: the scan MUX2 beside the AND's last NOR. Its chain link is the one whose flop lies nearest the MUX2,
# counted twice since a flop drives weakly, plus the distance from the flag register to the link's next flop:
# the flag register takes the link's place, between that flop and the next. Code and mapper registers, whose
# outputs the change loads already, are left out.
set gates {}
foreach macropixel $macropixels {
  set overflow [centre [dict get $chosen $macropixel,overflow]]
  lappend gates [list $macropixel,scan_mux mux [list $overflow $overflow $overflow \
    [centre [dict get $chosen $macropixel,flag]]]]
}
choose $gates
set linked [dict create]
foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  set mux [dict get $chosen $macropixel,scan_mux]
  set flag [dict get $chosen $macropixel,flag]
  set best ""
  set best_cost -1
  dict for {name chain} $chain_of {
    if {[regexp {captured_code|u_mapper/mapped} $name] && $name ne [string map {\\ {}} [$drop getName]]} continue
    if {[dict exists $linked $name]} continue
    set flop [instance $name]
    set value [expr {2 * [distance [centre $flop] $mux]}]
    if {$best_cost >= 0 && $value >= $best_cost} continue
    set next [scan_successor $flop]
    if {$next eq ""} continue
    set value [expr {$value + [distance [centre [$next getInst]] $flag]}]
    if {$best_cost < 0 || $value < $best_cost} { set best $name; set best_cost $value; set best_next $next }
  }
  if {$best eq ""} { error "metal_change: no chain link for macropixel $macropixel" }
  dict set linked $best $macropixel
  dict set link $macropixel [list [instance $best] $best_next [dict get $chain_of $best]]
}

# Phase 6: a weak register whose new load lies more than 60 um away drives it through a spare buffer within
# 40 um; a farther buffer would only move the long wire onto the register, so the net then goes without one
set buffer_reach [expr {60 * $dbu}]
set buffer_near [expr {40 * $dbu}]
set gates {}
foreach macropixel $macropixels {
  set from [lindex [dict get $link $macropixel] 0]
  if {[distance [centre $from] [dict get $chosen $macropixel,scan_mux]] > $buffer_reach} {
    lappend gates [list $macropixel,scan_buf buf [centre $from]]
  }
  foreach key [dict get $terms $macropixel] {
    foreach flop [dict get $bits $key] {
      if {[distance [dict get $code_pins [$flop getName]] [dict get $chosen $key]] > $buffer_reach} {
        lappend gates [list $macropixel,code_buf[code_bit $flop] buf [centre $flop]]
      }
    }
  }
}
if {[llength $gates]} { choose $gates 0 }
foreach gate $gates {
  set key [lindex $gate 0]
  if {![dict exists $chosen $key]} {
    puts "metal_change: $key left without a buffer, none is free"
    continue
  }
  if {[distance [lindex $gate 2] [dict get $chosen $key]] > $buffer_near} {
    puts "metal_change: $key left without a buffer, the nearest free one lies [expr {[distance [lindex $gate 2] [dict get $chosen $key]] / $dbu}] um away"
    dict unset taken [[dict get $chosen $key] getName]
    dict unset chosen $key
  }
}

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

proc move_loads {iterms net} {
  foreach iterm $iterms { connect [$iterm getInst] [[$iterm getMTerm] getName] $net }
}

foreach macropixel $macropixels {
  lassign [dict get $registers $macropixel] codes mapped drop
  set mapped_q [driver_net $mapped Q]
  set drop_q [driver_net $drop Q]

  # Overflow
  set index 0
  foreach key [dict get $terms $macropixel] {
    set inputs {}
    foreach flop [dict get $bits $key] {
      set bit [code_bit $flop]
      set code [driver_net $flop Q]
      if {[dict exists $chosen $macropixel,code_buf$bit]} {
        set far [new_net "metal_overflow_${macropixel}_code$bit"]
        use $macropixel,code_buf$bit [list $code] $far
        set code $far
      }
      lappend inputs $code
    }
    set net [new_net "metal_overflow_${macropixel}_term$index"]
    dict set term_net $key $net
    use $key $inputs $net
    incr index
  }
  set overflow [new_net "metal_overflow_${macropixel}_overflow"]
  set inputs [lmap key [dict get $near $macropixel] {dict get $term_net $key}]
  if {[dict exists $chosen $macropixel,far]} {
    set far_net [new_net "metal_overflow_${macropixel}_far"]
    use $macropixel,far [lmap key [dict get $far $macropixel] {dict get $term_net $key}] $far_net
    set far_n [new_net "metal_overflow_${macropixel}_far_n"]
    use $macropixel,far_n [list $far_net] $far_n
    lappend inputs $far_n
  }
  use $macropixel,overflow $inputs $overflow

  # Flag register, in its chain link
  lassign [dict get $link $macropixel] from next chain
  set scan_source [driver_net $from Q]
  if {[dict exists $chosen $macropixel,scan_buf]} {
    set scan_source [new_net "metal_overflow_${macropixel}_scan_in"]
    use $macropixel,scan_buf [list [driver_net $from Q]] $scan_source
  }
  set flag_d [new_net "metal_overflow_${macropixel}_flag_d"]
  use $macropixel,scan_mux [list $overflow $scan_source [driver_net $from SCE]] $flag_d
  set flag [new_net "metal_overflow_${macropixel}_flag"]
  use $macropixel,flag [list $flag_d [driver_net $mapped CLK]] $flag
  move_loads [list $next] $flag

  # Gated outputs
  set push_loads_now [dict get $push_loads $macropixel]
  set strobe_loads_now [dict get $strobe_loads $macropixel]
  set mapped_n [new_net "metal_overflow_${macropixel}_mapped_n"]
  use $macropixel,mapped_n [list $mapped_q] $mapped_n
  set push [new_net "metal_overflow_${macropixel}_push"]
  use $macropixel,push [list $mapped_n $flag] $push
  move_loads $push_loads_now $push
  if {[dict exists $scan_moves [$mapped getName]]} { move_loads [dict get $scan_moves [$mapped getName]] $mapped_q }
  set mapped_near $mapped_q
  if {[dict exists $chosen $macropixel,mapped_copy]} {
    set mapped_near [new_net "metal_overflow_${macropixel}_mapped_copy"]
    use $macropixel,mapped_copy [list $mapped_q] $mapped_near
  }
  set drop_n [new_net "metal_overflow_${macropixel}_drop_n"]
  use $macropixel,drop_n [list $mapped_near $flag $drop_q] $drop_n
  set strobe [new_net "metal_overflow_${macropixel}_strobe"]
  use $macropixel,strobe [list $drop_n] $strobe
  move_loads $strobe_loads_now $strobe
  if {[dict exists $scan_moves [$drop getName]]} { move_loads [dict get $scan_moves [$drop getName]] $drop_q }
}
puts "metal_change: [llength $used_spares] spares used, [dict size $touched] nets touched"
set spares_by_type [dict create]
foreach entry $used_spares { dict incr spares_by_type [[[lindex $entry 0] getMaster] getName] }
dict for {type count} $spares_by_type { puts "metal_change: $count $type" }

# SCAN CHAINS
# Each flag register lengthens the chain of its link by one. The lengths before are those that the late change
# recorded.
set lengths [dict create]
set record [open $::env(METAL_CHAIN_RECORD)]
while {[gets $record line] >= 0} {
  if {[regexp {^eco: chain (\d+) has (\d+) flops, \d+ before$} $line -> chain length]} { dict set lengths $chain $length }
}
close $record
if {[dict size $lengths] != 4} { error "metal_change: the late change records [dict size $lengths] chains" }
set chains [open $reports/metal_chains.txt w]
set added [dict create]
foreach macropixel $macropixels {
  lassign [dict get $link $macropixel] from next chain
  dict incr added $chain
  puts $chains "metal: flag [[dict get $chosen $macropixel,flag] getName] follows [string map {\\ {}} [$from getName]] in chain $chain"
}
dict for {chain length} $lengths {
  set more [expr {[dict exists $added $chain] ? [dict get $added $chain] : 0}]
  puts $chains "metal: chain $chain has [expr {$length + $more}] flops, $length before"
}
close $chains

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
  foreach macropixel $macropixels {
    set name [[dict get $chosen $macropixel,flag] getName]
    set path [lindex [find_timing_paths -path_delay max -to [sta::find_pin "$name/D"]] 0]
    puts [format "trial: %-46s setup %7.3f" "$name (flag $macropixel)" [get_property $path slack]]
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
