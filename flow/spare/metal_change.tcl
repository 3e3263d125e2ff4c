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

proc distance {point inst} {
  lassign $point x y
  lassign [centre $inst] sx sy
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

# GATES OF EACH MACROPIXEL
# overflow = &captured_code, from three NAND4 and a NOR3. The mapped register then takes its old D and not
# overflow, and the drop register its old D or (old mapped D and overflow), which is captured and out of range or
# overflow, with the reset already in both old D terms. Each gate is placed by the registers that it serves.
set gates {}
for {set macropixel 0} {$macropixel < 8} {incr macropixel} {
  set prefix g_macropixel\[$macropixel\]
  set codes {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend codes [instance "$prefix.u_macropixel/captured_code\[$bit\]\$_DFF_P_"]
  }
  set mapped [instance "$prefix.u_mapper/mapped\$_SDFF_PP0_"]
  set drop [instance "$prefix.u_mapper/mapped_drop\$_SDFF_PP0_"]
  dict set registers $macropixel [list $codes $mapped $drop]
  foreach quarter {0 1 2} {
    lappend gates [list $macropixel nand$quarter nand4_2 [lrange $codes [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]]
  }
  lappend gates [list $macropixel overflow nor3_2 [concat $codes $mapped $drop]]
  lappend gates [list $macropixel mapped_n inv_2 [list $mapped]]
  lappend gates [list $macropixel mapped_d nor2_2 [list $mapped]]
  lappend gates [list $macropixel drop_n a21oi_2 [list $drop]]
  lappend gates [list $macropixel drop_d inv_2 [list $drop]]
}

# SPARE CHOICE
# For each cell type the closest gate and free spare pair is taken first, over all macropixels, so that the
# spares near a crowded corner go to the gates nearest them
set chosen [dict create]
foreach cell [lsort -unique [lmap gate $gates {lindex $gate 2}]] {
  set pairs {}
  set wanted 0
  foreach gate $gates {
    lassign $gate macropixel role type near
    if {$type ne $cell} continue
    incr wanted
    lassign [centroid $near] x y
    foreach inst [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
      lassign [centre $inst] sx sy
      lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $macropixel $role $inst]
    }
  }
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance macropixel role inst
    if {[dict exists $chosen $macropixel,$role] || [dict exists $taken [$inst getName]]} continue
    dict set chosen $macropixel,$role $inst
    dict set taken [$inst getName] 1
  }
  if {[dict size $taken] < $wanted} {
    error "metal_change: $wanted $cell wanted, [dict size $taken] free"
  }

  # The greedy pass can leave a late gate far away, so two gates swap their spares, or a gate takes a free spare,
  # while that shortens the sum of distances
  set keys {}
  foreach gate $gates {
    lassign $gate macropixel role type near
    if {$type eq $cell} { lappend keys $macropixel,$role; dict set targets $macropixel,$role [centroid $near] }
  }
  set spares [dict get $free $cell]
  set better 1
  while {$better} {
    set better 0
    foreach key $keys {
      foreach spare $spares {
        set current [dict get $chosen $key]
        if {$spare eq $current} continue
        set other {}
        foreach candidate $keys {
          if {[dict get $chosen $candidate] eq $spare} { set other $candidate }
        }
        set before [distance [dict get $targets $key] $current]
        set after [distance [dict get $targets $key] $spare]
        if {$other ne ""} {
          set before [expr {$before + [distance [dict get $targets $other] $spare]}]
          set after [expr {$after + [distance [dict get $targets $other] $current]}]
        }
        if {$after < $before} {
          dict set chosen $key $spare
          if {$other ne ""} { dict set chosen $other $current }
          set better 1
        }
      }
    }
  }
}

# CONNECTIONS
set used_spares {}
proc use {macropixel role inputs output} {
  set inst [dict get $::chosen $macropixel,$role]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs { connect $inst $pin $net }
  connect $inst Y $output
  $inst setDoNotTouch 1
  lappend ::used_spares [list $inst $macropixel $role]
}

for {set macropixel 0} {$macropixel < 8} {incr macropixel} {
  lassign [dict get $registers $macropixel] codes mapped drop
  set mapped_d [driver_net $mapped D]
  set drop_d [driver_net $drop D]

  set nands {}
  foreach quarter {0 1 2} {
    set net [new_net "metal_overflow_${macropixel}_nand$quarter"]
    set pins {}
    foreach pin {A B C D} flop [lrange $codes [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] {
      lappend pins $pin [driver_net $flop Q]
    }
    use $macropixel nand$quarter $pins $net
    lappend nands $net
  }
  set overflow [new_net "metal_overflow_$macropixel"]
  use $macropixel overflow [list A [lindex $nands 0] B [lindex $nands 1] C [lindex $nands 2]] $overflow

  set mapped_n [new_net "metal_overflow_${macropixel}_mapped_n"]
  set mapped_new [new_net "metal_overflow_${macropixel}_mapped_d"]
  use $macropixel mapped_n [list A $mapped_d] $mapped_n
  use $macropixel mapped_d [list A $mapped_n B $overflow] $mapped_new

  set drop_n [new_net "metal_overflow_${macropixel}_drop_n"]
  set drop_new [new_net "metal_overflow_${macropixel}_drop_d"]
  use $macropixel drop_n [list A1 $mapped_d A2 $overflow B1 $drop_d] $drop_n
  use $macropixel drop_d [list A $drop_n] $drop_new

  $mapped setDoNotTouch 0
  connect $mapped D $mapped_new
  $drop setDoNotTouch 0
  connect $drop D $drop_new
}
puts "metal_change: [llength $used_spares] spares used, [dict size $touched] nets touched"

# WIRES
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
set route_args [list -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# A diode would be a new cell, so an antenna violation is repaired by jumpers to a higher layer only. Run before
# detailed routing, the jumpers left a mapper pin with no access point (DRT-1231).
if {[repair_antennas -iterations 5 -ratio_margin 30 -jumper_only -allow_congestion]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/metal_antennas.log
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# RECORD
set record [open $reports/metal_change.tsv w]
puts $record "macropixel\trole\tinstance\tcell\tx_um\ty_um\tnets"
foreach entry $used_spares {
  lassign $entry inst macropixel role
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $record [format "%d\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $macropixel $role [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $nets " "]]
}
close $record
set record [open $reports/metal_rerouted.txt w]
puts $record [join $rerouted \n]
close $record
puts "metal_change: [llength $rerouted] nets routed again"
write_db $::env(METAL_DB_OUT)
