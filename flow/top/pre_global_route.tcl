source $::env(PROJECT_DIR)/flow/slice/padding.tcl

# ROUTING RESOURCES
# Set here rather than at the floorplan, so that the placer does not inflate cells for them. Every vertical
# signal between the north row, the middle channel and the south row runs on met2 and met4 in the side
# channels between SRAM columns, beside the wide supply straps. Derating those two layers left no capacity at
# the SRAM edges (985 overflows at 0.35 and 0.1), so they take almost none; met1 keeps its derating for pin access.
# With the top's own scan chains stitched, met3 at 0.1 left 179 overflows where slice 3's south-edge pins and
# the scan-out wires meet the port strip (x 2,430 um); at 0.0 the same database routed with none. With the
# clock wires buffered and 825 hold buffers, met3 overflowed again (37); met1 at 0.3 and met5 at 0.0 gave the
# earlier database 0 overflow at 20% usage, against 22% with met1 at 0.45.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0

# CLOCK LAYERS
# Clock nets route on met3 to met5. Left free, the feed from a column's node in the middle channel to its upper
# band's root (clock_column3 to clock_delay14 on run T16) went round the SRAM on 350 um of met1 and met2 in the
# east channel, and its sink saw 0.66 ns of slew at ss behind a clkbuf_16 driving 0.35 pF.
set_routing_layers -signal met1-met5 -clock met3-met5

# REPAIR MARGINS
# The repair after global routing aims below the SDC's 0.5 ns slew and the Liberty's capacitance, since
# antenna diodes and the detours of detailed routing add load after it: the first routed top with a 15% margin
# still had data nets at 0.6 to 1.2 ns after detailed routing. A slew margin of 40% kept repair_design looping on
# the placed top until it crashed; 30% finished on the clock tree database (1,456 slew repairs, 837 buffers).
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
