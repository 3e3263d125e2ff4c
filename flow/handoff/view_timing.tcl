# Setup and hold of one design at one corner, read in OpenSTA from the hand-off folder alone: its netlist, SPEF
# and functional SDC (VIEW_SDC), the kit's Liberty, the SRAM's run-time view and, for the top, the slice's Liberty
# view.
# It is run from the hand-off folder, since the mode SDC sources the base SDC by a relative path.
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
read_liberty $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$design eq "tdc_readout"} {
  read_liberty $::env(VIEW_SRAM_LIB)
  read_liberty macropixel_slice_$corner.lib
}
read_verilog $design.v
link_design $design
read_spef ${design}_$corner.spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay min -format end -group_path_count 3
puts [format "view_timing: %s %s setup %.3f ns hold %.3f ns" $design $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
