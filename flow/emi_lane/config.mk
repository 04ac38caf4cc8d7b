include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = emi_lane
export SDC_FILE = $(PROJECT_DIR)/$(SDC_FLOW_emi_lane)
export ADDITIONAL_LEFS = $(MACRO_LEFS_emi_lane)
export ADDITIONAL_SLOW_LIBS = $(MACRO_SLOW_LIBS_emi_lane)
export ADDITIONAL_FAST_LIBS = $(MACRO_FAST_LIBS_emi_lane)
export ADDITIONAL_TYP_LIBS = $(MACRO_TYP_LIBS_emi_lane)

# floorplan: 2411 sites by 454 rows, from the measured areas (scripts/outline.py); the rows stop two sites
# short of the west and east edges, so that the Metal1 rails end inside the die and the supply pins stay on
# TopMetal1
export DIE_AREA = 0 0 1157.28 1716.12
export CORE_AREA = 0.96 0 1156.32 1716.12
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/emi_lane/macros.tcl
export PDN_TCL = $(FLOW_DIR)/emi_lane/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/emi_lane/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.60

# spare cells: 2% of the placed cells, over the whole core
export SPARE_SHARE = 0.02

# scan: four chains on clk, numbered 0 to 3
export SCAN_CHAINS = clk 0 4

# clock tree and the rest of the back end
include $(FLOW_DIR)/emi_lane/back.mk
