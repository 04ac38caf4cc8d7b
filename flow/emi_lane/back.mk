# a diode on every input net before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/emi_lane/antenna_ports.tcl
