# a diode on every input net before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/emi_lane/antenna_ports.tcl

# setup margins
# the metal fill takes about 0.3 ns of setup slack from the lane at the slow corner (release 1.3), and the
# flow's extraction reads 0.06 ns better than sign-off's, so the routed repair keeps both in hand
export SETUP_SLACK_MARGIN = 0.1
export ROUTED_SETUP_MARGIN = 0.45
