export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(FLOW_DIR)/synth.mk

# timing at slow and fast
export CORNERS = slow fast
# the macros have one view; the fast corner reads a copy under its own library name, since a
# library read twice under one name is not loaded for the second corner (STA-1140)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach memory,$(MEMORIES),$(PROJECT_DIR)/build/libs/$(memory)_fast.lib)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TARGET_UTILIZATION = 54
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/bands.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# routing layers: signals on M2 to M7, M8 and M9 carry power only. Clocks keep the platform's M4 to
# M7: held to M6 and M7, the leaves of the gated branches crowded those two layers and 1,665 of the
# 1,683 overflowing tiles of the first global route were on clock nets (run record r15).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# stages after placement
include $(FLOW_DIR)/layout.mk
include $(FLOW_DIR)/route.mk
