# clock trunk along the corridor, and the top's own branch behind it
export PRE_CTS_TCL = $(FLOW_DIR)/emi_scan/clock_lanes.tcl
export POST_CTS_TCL = $(FLOW_DIR)/emi_scan/clock_balance.tcl
export TRUNK_CELL = sg13g2_buf_8
export TRUNK_SPAN = 1200
export BALANCE_CELL = sg13g2_buf_2
# the top's tree is balanced against the lanes' own insertion, which the routed tree's repair cannot see
export ROUTED_MAX_SKEW = 0
# nets into the lanes' pins are held below the antenna rule by a margin
export ROUTED_ANTENNA_MARGIN = 15
