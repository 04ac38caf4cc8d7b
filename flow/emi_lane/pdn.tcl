# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on Metal1 and TopMetal1 straps, which are the lane's supply pins; Metal1 and Metal5 both run east-west,
# so Metal5 straps are drawn only where they cross the memories, and the central band keeps Metal5 for buses
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 18.9
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# memories
# their supply pins run upright on Metal4, so Metal5 straps across each one pick them up
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 12.6 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
