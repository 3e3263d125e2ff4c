source $::env(TOP_FLOW_DIR)/sram_drivers.tcl
source $::env(TOP_FLOW_DIR)/scan_nets.tcl
source $::env(TOP_FLOW_DIR)/east_logic.tcl

# FIXED CELLS
# Port buffers and read registers are fixed only for global placement. Repair resizes them next, so the
# legaliser must be free to shift them by a few sites.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "Fixed cells released to the legaliser: $released"
