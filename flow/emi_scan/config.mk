include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = emi_scan
export SDC_FILE = $(PROJECT_DIR)/$(SDC_FLOW_emi_scan)
export ADDITIONAL_LEFS = $(MACRO_LEFS_emi_scan) $(LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(MACRO_SLOW_LIBS_emi_scan) $(LANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(MACRO_FAST_LIBS_emi_scan) $(LANE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(MACRO_TYP_LIBS_emi_scan) $(LANE_TYP_LIB)

# floorplan
# core: a column of 1145 sites against lane 0, four lanes of 2411 sites with a channel of 42 sites
# between two lanes, over a corridor of 8 rows, all 462 rows high, from the measured areas
# (scripts/outline.py); the die adds 20.16 um west and east and 30.24 um south and north for the supply
# ring, and the south margin puts the lanes on the horizontal tracks
export DIE_AREA = 0 0 5279.52 1806.84
export CORE_AREA = 20.16 30.24 5259.36 1776.60
export TOP_COLUMN_WIDTH = 549.60
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/emi_scan/macros.tcl
export PDN_TCL = $(FLOW_DIR)/emi_scan/pdn.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_ties.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/emi_scan/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/emi_scan/stations.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/emi_scan/post_global_place.tcl

# spare cells: 4% of the placed cells, in the top's column, whose control logic and counters are the likelier
# place of a late fix; the clusters follow the registers of the step queue and the sequencer, which hold
# the seven event counters
export SPARE_SHARE = 0.04
export SPARE_REGION_WIDTH = $(TOP_COLUMN_WIDTH)
export SPARE_UNITS = u_control.u_queue u_data.u_sequencer
export PLACE_DENSITY = 0.60

# scan: the lanes hold chains 0 to 15; the top's core flops form chain 16 and the register domain chain 17
export SCAN_CHAINS = clk 16 1;reg_clk 17 1

# clock tree and the rest of the back end
include $(FLOW_DIR)/emi_scan/back.mk
