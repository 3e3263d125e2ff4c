set design $::env(BUDGET_DESIGN)
set mode $::env(BUDGET_MODE)
set sides $::env(BUDGET_SIDES)
set pins_file $::env(BUDGET_PINS)

# DESIGN
foreach library $::env(BUDGET_LIBERTY) { read_liberty $library }
foreach netlist $::env(BUDGET_NETLISTS) { read_verilog $netlist }
link_design $design

# PARASITICS
# Entries are pairs of an instance path, or - for the design itself, and a SPEF file
foreach {path spef} $::env(BUDGET_SPEF) {
  if {$path eq "-"} { read_spef $spef } else { read_spef -path $path $spef }
}

# CONSTRAINTS
set ::clock_tree_built 1
# The mode's SDC, whose slice budgets depend on the variant
source $::env(BUDGET_SDC)

proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { return none }
  return [format %.4f $value]
}

proc worst_slack {instance carriers side} {
  set worst ""
  foreach carrier $carriers {
    set pin [sta::find_pin $instance$carrier]
    if {$pin eq "NULL" || $pin eq ""} { error "derive budgets: no pin $instance$carrier" }
    set slack [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return [slack_text $worst]
}

# SLICE ALONE
# The carriers of a port are the pins inside that the flat timing check compares, the loads of an input and the
# driver of an output. Each is timed with the committed budgets, then with every port delay at 0 against the same
# reference pin, which gives the slack that a budget moves one for one.
if {$design eq "macropixel_slice"} {
  set ports {}
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    lappend ${direction}s $port
    set carriers {}
    foreach pin [get_pins -quiet -of_objects [sta::find_net $name]] {
      if {[get_property $pin direction] eq $direction} { lappend carriers [get_full_name $pin] }
    }
    if {![llength $carriers]} { error "derive budgets: port $name reaches no cell" }
    lappend ports [list $name $direction $carriers]
  }
  set channel [open $pins_file w]
  puts $channel [join $ports "\n"]
  close $channel

  foreach entry $ports {
    lassign $entry name direction carriers
    foreach side $sides { set committed($name,$side) [worst_slack "" $carriers $side] }
  }

  # The same clock and reference pin, so that OpenSTA replaces each delay in place
  foreach side {-max -min} {
    set_input_delay {*}$outside $side 0.0 $inputs
    set_output_delay {*}$outside $side 0.0 $outputs
  }
  foreach entry $ports {
    lassign $entry name direction carriers
    foreach side $sides {
      puts "BUDGET port - $name $direction $side $committed($name,$side) [worst_slack "" $carriers $side]"
    }
  }
  puts "BUDGET clock - [format %.4f [mean_clock_arrival clk]]"
}

# WHOLE DESIGN
if {$design eq "tdc_readout"} {
  set channel [open $pins_file]
  set ports [split [string trim [read $channel]] "\n"]
  close $channel
  foreach copy {0 1 2 3} {
    foreach entry $ports {
      lassign $entry name direction carriers
      foreach side $sides {
        puts "BUDGET port u_slice$copy $name $direction $side [worst_slack u_slice$copy/ $carriers $side]"
      }
    }
  }

  # Mean clock arrival at all registers, at the top's own and at each copy's
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set where top
    regexp {^(u_slice\d)/} [sta::get_full_name $pin] -> where
    dict for {corner time} $corners {
      dict incr counts $where
      dict set sums $where [expr {[dict exists $sums $where] ? [dict get $sums $where] + $time : $time}]
    }
  }
  puts "BUDGET clock whole [format %.4f [mean_clock_arrival clk]]"
  dict for {where sum} $sums {
    puts "BUDGET clock $where [format %.4f [sta::time_sta_ui [expr {$sum / [dict get $counts $where]}]]]"
  }
}
puts "BUDGET done"
