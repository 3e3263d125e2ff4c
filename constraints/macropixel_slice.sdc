# CLOCK
if {![info exists clock_period]} { set clock_period 13.333 }
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
if {[info exists scan_enable]} {
  # The functional mode holds the scan enable at 0. The flow and the shift mode leave it free: the flow so that shift
  # paths get hold repair, the shift mode so that scan_en is timed as data to every SCE pin at the shift period.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# LIMITS
set_max_transition 1.0 [current_design]
set_max_fanout 20 [current_design]

# PORT GROUPS
set array_inputs [get_ports {pix_win_valid[*] pix_win_subpixel[*] pix_win_code[*]}]
set array_outputs [get_ports {pix_enable[*] pix_arm[*]}]
set control_inputs [get_ports {rst_n ctl_*}]
set control_outputs [get_ports {rsp_* upd_*}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
# The slice's timing views are written with timing_model set and no driving cells, because write_timing_model
# counts a port's driving cell into every arc, and the top drives these pins with its own cells.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports clk]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 $array_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $control_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $scan_inputs
}
set_load 0.020 $array_outputs
set_load 0.020 $control_outputs
set_load 0.030 $scan_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ARRAY INTERFACE
set_input_delay {*}$outside -max 5.3 $array_inputs
set_input_delay {*}$outside -min 0.0 $array_inputs
set_output_delay {*}$outside -max 5.3 $array_outputs
set_output_delay {*}$outside -min 0.0 $array_outputs

# CONTROL INTERFACE
set control_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max $control_budget $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# SCAN INTERFACE
set_input_delay {*}$outside -max 6.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 6.5 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
