# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives eight sinks at most; the
# router's own bound on skew comes from tools/tools.mk
export CTS_ARGS = -sink_clustering_size 8 $(PNR_CTS_ARGS)
# port budgets count from the mean clock arrival, so repair waits until the constraints are read again
# behind the tree (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export LEVEL_SLEW_MARGIN = 30
export LEVEL_CAP_MARGIN = 20

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ROUTED_SETUP_MARGIN = 0.2
export ROUTED_HOLD_MARGIN = 0.15
export ROUTED_MAX_SKEW = 0.15
export ROUTED_ANTENNA_MARGIN = 0

# finishing
# the layouts of the memories go into the GDS
MACRO_GDS_emi_lane := $(foreach macro,$(SRAMS_emi_lane),$(SRAM_DIR)/gds/$(macro).gds)
MACRO_GDS_emi_scan := $(foreach macro,$(SRAMS_emi_scan),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_GDS = $(MACRO_GDS_$(DESIGN_NAME)) $(LANE_GDS)
# plain fill cells only; the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
