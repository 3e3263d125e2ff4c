set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set sides $::env(FLAT_SIDES)
set pins_file $::env(FLAT_PINS)

# DESIGN
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $design

# PARASITICS
# Entries are pairs of an instance path, or - for the design itself, and a SPEF file
foreach {path spef} $::env(FLAT_SPEF) {
  if {$path eq "-"} { read_spef $spef } else { read_spef -path $path $spef }
}

# CONSTRAINTS
if {$::env(FLAT_PROPAGATED)} { set ::clock_tree_built 1 }
# The mode's SDC, whose slice budgets depend on the variant
source $::env(FLAT_SDC)

proc delay_of {side} { expr {$side eq "setup" ? "max" : "min"} }

proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { return none }
  return [format %.4f $value]
}

# PATH GROUPS
if {$design eq "tdc_readout"} {
  set groups [dict create \
    all {} \
    array_in [list -from [get_ports {pix_win_*}]] \
    array_out [list -to [get_ports {pix_enable[*] pix_arm[*]}]] \
    command_in [list -from [get_ports {cmd_data[*] cmd_valid}]] \
    command_out [list -to [get_ports cmd_ready]] \
    stream_in [list -from [get_ports m_axis_tready]] \
    stream_out [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]] \
    reset_in [list -from [get_ports rst_n]] \
    scan_in [list -from [get_ports {scan_en scan_in[*]}]] \
    scan_out [list -to [get_ports {scan_out[*]}]] \
    into_slices [list -through [get_pins {u_slice*/rst_n u_slice*/ctl_*}]] \
    out_of_slices [list -through [get_pins {u_slice*/rsp_* u_slice*/upd_*}]]]

  foreach side $sides {
    dict for {group arguments} $groups {
      set worst ""
      foreach end [find_timing_paths {*}$arguments -path_delay [delay_of $side] -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts "FLAT group $group $side [slack_text $worst]"
    }

    # Winner word in, through the port buffers to capture, and the enable register out to the array
    report_checks -from [get_ports {pix_win_*}] -path_delay [delay_of $side] -fields {cap slew}
    report_checks -to [get_ports {pix_enable[*] pix_arm[*]}] -path_delay [delay_of $side] -fields {cap slew}
  }
}

# SLICE PORTS
# The slice on its own lists, for each port, the pins inside that carry it: the loads of an input and the
# driver of an output. The whole design times the same pins in each copy.
if {$design eq "macropixel_slice"} {
  set instances [list ""]
  set channel [open $pins_file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set carriers {}
    foreach pin [get_pins -quiet -of_objects [sta::find_net $name]] {
      if {[get_property $pin direction] eq $direction} { lappend carriers [get_full_name $pin] }
    }
    puts $channel [list $name $carriers]
  }
  close $channel
} else {
  set instances {u_slice0/ u_slice1/ u_slice2/ u_slice3/}
}

set channel [open $pins_file]
set ports [split [string trim [read $channel]] "\n"]
close $channel
foreach instance $instances {
  foreach entry $ports {
    lassign $entry name carriers
    foreach side $sides {
      set worst ""
      foreach carrier $carriers {
        set pin [sta::find_pin $instance$carrier]
        if {$pin eq "NULL" || $pin eq ""} { error "flat timing: no pin $instance$carrier" }
        set slack [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
        if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      puts "FLAT port [expr {$instance eq "" ? "-" : [string trimright $instance /]}] $name $side [slack_text $worst]"
    }
  }
}
puts "FLAT done"
