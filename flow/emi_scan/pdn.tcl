# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channels
# the rows in the channels between lanes hold no cells; taken out, they leave the channels without rails
# and without the via stacks down to them, which would cut the horizontal tracks of the hops between lanes
set block [ord::get_db_block]
set lane_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emi_lane"} {
    set box [$inst getBBox]
    lappend lane_edges [list [$box xMin] [$box xMax]]
  }
}
set lane_edges [lsort -integer -index 0 $lane_edges]
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set lane 1} {$lane < [llength $lane_edges]} {incr lane} {
    if {[$box xMin] >= [lindex $lane_edges [expr {$lane - 1}] 1] && [$box xMax] <= [lindex $lane_edges $lane 0]} {
      odb::dbRow_destroy $row
      incr channel_rows
      break
    }
  }
}
utl::info FLW 956 "$channel_rows rows taken out of the channels"

# core grid
# TopMetal1 and TopMetal2 carry power alone: a ring, TopMetal1 straps down to the rails of the column and the
# corridor, and TopMetal2 straps across the whole block, over the lanes
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 37.8 -offset 9.0 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes
# each lane's supply pins are its TopMetal1 straps, which the TopMetal2 straps cross and join
define_pdn_grid -name lanes -macro -cells {emi_lane} -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# memories
# turned, their Metal4 supply pins run east-west, so TopMetal1 straps cross them and drop to Metal4
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer TopMetal1 -width 3.28 -pitch 15.12 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}
