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
