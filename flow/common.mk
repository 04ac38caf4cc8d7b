FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/platform.mk

export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# corners: setup at slow, hold at slow and fast
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# the typical corner serves only the lane's third timing view
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# synthesis runs apart; the flow takes its netlist as it stands
export SYNTH_HIERARCHICAL = 0

# floorplan
export TAPCELL_TCL = $(PLATFORM_DIR)/tapcell.tcl
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0.1

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# reports
export SKIP_REPORT_METRICS = 0

# clock tree, routing and finishing
include $(FLOW_DIR)/back.mk
