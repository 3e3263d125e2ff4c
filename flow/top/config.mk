TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
KIT_LIB_DIR = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib
KIT_VIEW_DIR ?= $(PROJECT_DIR)/build/kit
SLICE_VIEW_DIR ?= $(PROJECT_DIR)/build/macropixel_slice/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export TOP_FLOW_DIR PROJECT_DIR

export DESIGN_NAME = tdc_readout
export DESIGN_NICKNAME = tdc_readout
export PLATFORM = sky130hd

# SOURCES
export VERILOG_FILES := $(shell python3 $(TOP_FLOW_DIR)/floorplan.py sources)
# The flow reads the shared SDC with scan_en free, so that shift paths get hold repair
export SDC_FILE = $(PROJECT_DIR)/constraints/tdc_readout.sdc
export TOP_SDC = $(SDC_FILE)

# VIEWS
SLICE_LEF ?= $(SLICE_VIEW_DIR)/macropixel_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEW_DIR)/macropixel_slice_ss_100C_1v60.lib
SLICE_FAST_LIB ?= $(SLICE_VIEW_DIR)/macropixel_slice_ff_n40C_1v95.lib
SRAM_LEF = $(KIT_VIEW_DIR)/$(SRAM).lef
SRAM_LIB = $(KIT_VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB) $(SLICE_FAST_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = macropixel_slice
# ABC maps once, with the area script, and adders take the Kogge-Stone carry map instead of the kit's ripple fa cells
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 13333

# FLOORPLAN
export GEOMETRY_FILE = $(PROJECT_DIR)/flow/floorplan/geometry.json
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/floorplan/pin_order.tsv
export DIE_AREA := $(shell python3 $(PROJECT_DIR)/flow/floorplan/pin_order.py --area tdc_readout die)
export CORE_AREA := $(shell python3 $(TOP_FLOW_DIR)/floorplan.py core)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/post_tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/supply_pins.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Every port gets its own buffer under its pin at the floorplan, so the stock port buffering is off
export DONT_BUFFER_PORTS = 1
# The top's own flops form 8 chains on scan_in[23:16], stitched by location like the slice's
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/slice/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 16
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/slice/padding.tcl

# CTS
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# Mean clock insertion delay of the routed slice at ss (level checks); the slices' clock pins are tapped this
# much ahead of the top's registers
export SLICE_CLOCK_INSERTION_NS ?= 2.29
# pre_cts.tcl builds the trunks and appends the list of local tree nets. CTS_ARGS replaces the flow's own
# arguments, so its two defaults are repeated. Local clusters stay under the SDC's fanout of 20 and 60 um wide.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
	-sink_clustering_size 16 -sink_clustering_max_diameter 60

# ROUTING
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
# More rounds to clear the last local overflows before giving up
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/slice/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Slew and antenna misses left after detailed routing are repaired before the fill cells go in
export PRE_FILLCELL_TCL = $(TOP_FLOW_DIR)/route_eco.tcl

# FINISHING
# The slices' own GDS goes into the top's, so that the top's layout is the whole macro
SLICE_GDS ?= $(PROJECT_DIR)/build/macropixel_slice/results/sky130hd/macropixel_slice/base/6_final.gds
export ADDITIONAL_GDS += $(SLICE_GDS)
