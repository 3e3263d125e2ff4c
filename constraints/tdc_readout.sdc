# CLOCK
if {![info exists clock_period]} { set clock_period 13.333 }
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports clk]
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

# The SRAM has a typical view only, so its delays get 10% each way in place of 5%
set sram [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.10 $sram
}

# LIMITS
# The SRAM address and mask pins have no usable Liberty limit (0.04 ns), so this limit is the one that holds them
set_max_transition 0.5 [current_design]
set_max_fanout 20 [current_design]

# PORT GROUPS
set array_inputs [get_ports {pix_win_*}]
set array_outputs [get_ports {pix_enable[*] pix_arm[*]}]
set command_inputs [get_ports {cmd_data[*] cmd_valid}]
set command_outputs [get_ports {cmd_ready}]
set stream_inputs [get_ports {m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set reset_inputs [get_ports {rst_n}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 $array_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $command_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $stream_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $reset_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 $scan_inputs
set_load 0.020 $array_outputs
set_load 0.030 $command_outputs
set_load 0.030 $stream_outputs
set_load 0.030 $scan_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ARRAY INTERFACE
set_input_delay {*}$outside -max 4.7 $array_inputs
set_input_delay {*}$outside -min 0.0 $array_inputs
set_output_delay {*}$outside -max 4.7 $array_outputs
set_output_delay {*}$outside -min 0.0 $array_outputs

# COMMAND LINK
set_input_delay {*}$outside -max 6.7 $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs
set_output_delay {*}$outside -max 6.7 $command_outputs
set_output_delay {*}$outside -min 0.0 $command_outputs

# READOUT STREAM
set_input_delay {*}$outside -max 7.3 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 7.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# RESET
set_input_delay {*}$outside -max 6.7 $reset_inputs
set_input_delay {*}$outside -min 0.0 $reset_inputs

# SCAN
set_input_delay {*}$outside -max 5.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
