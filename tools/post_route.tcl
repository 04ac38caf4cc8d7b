# timing on extracted wires
# sign-off extracts with 12% more capacitance at the slow corner and 12% less at the fast one, which the
# margins stand for
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# antennas with a margin, where the level asks for one: laypnr's own check reads the nets into a hardened
# block lower than sign-off's, so the repair aims below the rule
if {$::env(ROUTED_ANTENNA_MARGIN) > 0 && [repair_antennas -ratio_margin $::env(ROUTED_ANTENNA_MARGIN)]} {
  detailed_route
}

# the routed clock tree evened out to its budget, where the level has one
if {$::env(ROUTED_MAX_SKEW) > 0} {
  repair_clock_tree -max_skew $::env(ROUTED_MAX_SKEW) -extract_args $extraction
}

repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args $extraction
report_worst_slack -max
report_worst_slack -min
