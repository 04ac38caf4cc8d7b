# constraints again behind the tree
# the port delays now count from the register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew and load with room to spare
# sign-off reads the wires with 12% more capacitance at the slow corner, and a weak driver on a long net
# then loses far more than that; the margins keep such nets away from the limits
repair_design -slew_margin $::env(LEVEL_SLEW_MARGIN) -cap_margin $::env(LEVEL_CAP_MARGIN)

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
