set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height 3.78
set site_width 0.48
set column_width $::env(TOP_COLUMN_WIDTH)
set channel 20.16
set corridor [expr {8 * $row_height}]
set halo 3.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# snaps a position down onto the grid that starts at origin
proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# lanes
# u_lane0 to u_lane3 west to east, each resting on the corridor; lane 0 abuts the column, and a plain
# channel separates each later lane from the one before
set lanes [macros_of emi_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 931 "the top needs four lanes, found [llength $lanes]"
}
lassign [master_size emi_lane] lane_width lane_height
set x [expr {$core_x + $column_width}]
set lane_y [expr {$core_y + $corridor}]
set channels {}
foreach lane $lanes {
  if {$lane ne [lindex $lanes 0]} {
    lappend channels [list $x $lane_y [expr {$x + $channel}] $core_top]
    set x [expr {$x + $channel}]
  }
  place_macro -macro_name $lane -location [list $x $lane_y] -orientation R0 -exact
  set x [expr {$x + $lane_width}]
}

# memories of the top column, turned so that the 703 um two-port memories stand upright; their pins then
# face east, towards a pin channel each, and their tops leave a row of cells below the north pins
set merge [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set buffers [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $merge] != 1 || [llength $buffers] != 2} {
  utl::error FLW 932 "the top column needs one 256x48 and two 256x32 memories, found $merge and $buffers"
}
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] merge_width merge_height
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] buffer_width buffer_height
set top_gap 23.0
# the last 256x32 faces the gap to lane 0, which carries lane 0's buses beside it as well as its pins:
# 30 um channels leave that gap 88 um wide, where 40 um left 68 um and the route shorts over its corner
set pin_channel 30.0
set x [snap [expr {$core_x + 10.0}] $core_x $site_width]
set y [snap [expr {$core_top - $top_gap - $merge_width}] $core_y $row_height]
place_macro -macro_name [lindex $merge 0] -location [list $x $y] -orientation R90 -exact
set x [snap [expr {$x + $merge_height + $pin_channel}] $core_x $site_width]
set y [snap [expr {$core_top - $top_gap - $buffer_width}] $core_y $row_height]
foreach buffer $buffers {
  place_macro -macro_name $buffer -location [list $x $y] -orientation R90 -exact
  set x [snap [expr {$x + $buffer_height + $pin_channel}] $core_x $site_width]
}

# keep-outs
# channels hold no cells, and a halo keeps cells off the memory edges; the turned memories' n-wells lie
# close to their edges, and 2 um left 1.765 um of p-well to the cells' n-wells against rule NW.b1's 1.8
foreach box $channels {
  create_blockage -region $box
}
foreach name [concat $merge $buffers] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}
foreach name [concat $lanes $merge $buffers] {
  [$block findInst $name] setPlacementStatus FIRM
}
