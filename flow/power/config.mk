POWER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(POWER_FLOW_DIR)/../top/config.mk

# SOURCES
# The lower-power copy of the RTL, from make power-sources
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 $(POWER_FLOW_DIR)/sources.py))

# VIEWS
# The slices are the base-layer change's (run R1)
SLICE_VIEW_DIR = $(PROJECT_DIR)/build/macropixel_slice_respin/views

# FINISHING
SLICE_GDS = $(PROJECT_DIR)/build/macropixel_slice_respin/results/sky130hd/macropixel_slice/base/6_final.gds

# CTS
# The builder took clkbuf_16 for every buffer below the roots and added dummy loads for balance, half of the clock
# network's power (run record "Top power breakdown"). A leaf of 16 sinks within 60 um needs no more than a clkbuf_4.
export CTS_ARGS += -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
	-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_4 -dont_use_dummy_load
# The trunks and roots take a clkbuf_8, on segments of at most 800 um. The insertion delay grows by about 0.9 ns.
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_8
