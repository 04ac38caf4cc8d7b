# clock trunk along the corridor, and the top's own branch behind it
export PRE_CTS_TCL = $(FLOW_DIR)/emi_scan/clock_lanes.tcl
export POST_CTS_TCL = $(FLOW_DIR)/emi_scan/clock_balance.tcl
export TRUNK_CELL = sg13g2_buf_8
export TRUNK_SPAN = 1200
export BALANCE_CELL = sg13g2_buf_2
# the top's tree is balanced against the lanes' own insertion, which the routed tree's repair cannot see
export ROUTED_MAX_SKEW = 0
# hold asked of lane 0's result paths beyond the lane's fast view, at the pin that the view puts earliest
# (result_hold.tcl). At 0.28 ns the flat timing leaves these outputs 0.47 ns of margin on the lane's
# minimum output budget at the fast corner, close to what the other lanes' outputs have.
export RESULT_HOLD_DELAY = 0.28
# lane 0's inputs from the top arrive within the lane's input budget for its hops (3.5 ns after its mean
# register arrival, constraints/emi_lane_func.sdc), with room for the difference between the flow's
# parasitics and sign-off's extraction (input_budget.tcl). Release 1.3's bound of 3.4 ns left these paths
# at least 0.29 ns inside 3.5 ns at sign-off (timing-1). Tighter bounds pull stream 3, whose pins lie beside
# the result buffer's lower corner, over that SRAM on Metal5: 3.2 ns left the route with shorts there, and
# 3.35 ns overflowed global routing there on 940 edges against 371 at 3.4 ns.
export INPUT_BUDGET = 3.5
export INPUT_BUDGET_MARGIN = 0.1
# nets into the lanes' pins are held below the antenna rule by a margin
export ROUTED_ANTENNA_MARGIN = 15

# setup margins
# the metal fill takes about 0.13 ns of setup slack from the top at the slow corner (release 1.3), and the
# flow's extraction reads up to 0.06 ns better than sign-off's, which the routed repair keeps in hand;
# placement repairs to no margin, since a margin there crowded the column's east edge. At +0.30 ns the
# fill took 0.31 ns from a clock-gate enable in the result buffer, whose weak drivers the repair left
# alone (release-1.4-a), so the repair aims at +0.45 ns as the lane's does.
export ROUTED_SETUP_MARGIN = 0.45
