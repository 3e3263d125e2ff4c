set reports $::env(ECO_REPORTS)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $::env(ECO_PLACED)
read_sdc $::env(ECO_FROZEN)/5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] *diode*]]

# ANTENNA DIODE NAMES
# The antenna repair names its diodes ANTENNA_<n> from the first free number on, and crashes on a name that is
# taken further up. The diodes removed with dead nets left such gaps, so the highest-numbered diodes take them.
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { lappend numbers $number }
}
set count [llength $numbers]
set present [dict create]
foreach number $numbers { dict set present $number 1 }
set missing {}
for {set number 1} {$number <= $count} {incr number} {
  if {![dict exists $present $number]} { lappend missing $number }
}
set high [lmap number [lsort -integer $numbers] { expr {$number > $count ? $number : [continue]} }]
foreach from $high to $missing {
  [$block findInst ANTENNA_$from] rename ANTENNA_$to
}
set renamed [llength $missing]
puts "eco: $renamed antenna diodes renamed into gaps"

# SIGNAL WIRES
# Every signal wire is routed again, while the supply grid stays. With the frozen wires kept, the global route of
# the open nets ended with 17,549 overflows, and the router's first pass had done a fifth of the slice in 17 minutes.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}

# GLOBAL ROUTE
# On the first, larger patch the slice's own derating (0.6, 0.45, 0.2 and 0.15) still left overflow after 30
# iterations, and the router went on to drop the clock nets' rules. The ECO uses the lighter set that a dense flat
# block routed with, and leaves what overflow remains to the detailed router.
source $::env(SLICE_FLOW_DIR)/pre_global_route.tcl
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 5 -allow_congestion -verbose -congestion_report_file $reports/5_eco_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30 -diode_only -allow_congestion

# DETAILED ROUTE
set route_args [list -output_drc $reports/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas -iterations 5 -ratio_margin 30 -diode_only -allow_congestion]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_eco_antennas.log

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# RECORD
set diodes_after [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] *diode*]]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set record [open $reports/eco_route.txt w]
puts $record "eco: nets routed [expr {$open_nets + $cleared}] ($open_nets changed, $cleared cleared), left without wires $unrouted"
puts $record "eco: antenna diodes $diodes_before before repair, $diodes_after after"
close $record
puts [exec cat $reports/eco_route.txt]

write_db $::env(ECO_ROUTED)
