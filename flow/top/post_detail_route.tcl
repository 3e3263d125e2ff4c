# ELECTRICAL STATE OF THE ROUTED WIRES
# Detailed routing takes some nets of the middle channel round the SRAM rows and the slices, and antenna diodes
# load them further, so the first routed top had nets over the SDC's 0.5 ns slew limit that the global route had
# not shown (worst 5.9 ns, behind a 768 fF wire). This reports the slew, capacitance and fanout misses on
# parasitics extracted from the routed wires with the slow corner's rules, before fill.
#
# A repair round here was tried on the first routed top: repair_design found 264 slew misses and inserted 83
# buffers, but the detailed router then stopped reading the untouched routed wires (DRT-1010, a non-orthogonal
# wire on a port-strip net that it had written itself), so no repair is made in this stage.
set rules_dir $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre
write_spef $::env(RESULTS_DIR)/5_2_route_slow.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route_slow.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
