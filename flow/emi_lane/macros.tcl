set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set row_height 3.78
set site_width 0.48
set pin_channel 30.0
set halo 2.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc on_grid {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

set delay_lines [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set detector_states [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $delay_lines] != 2 || [llength $detector_states] != 2} {
  utl::error FLW 901 "the lane needs two 64x64 and two 256x32 memories, found $delay_lines and $detector_states"
}
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] delay_width delay_height
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] state_width state_height

# a 64x64 against each of the south and north edges, centred, with its pins facing the pin channel
set delay_x [on_grid [expr {($die_width - $delay_width) / 2}] $site_width]
set south_delay [lindex $delay_lines 0]
set north_delay [lindex $delay_lines 1]
place_macro -macro_name $south_delay -location [list $delay_x 0] -orientation MX -exact
place_macro -macro_name $north_delay -location [list $delay_x [expr {$die_height - $delay_height}]] -orientation R0 -exact

# a two-port 256x32 behind each pin channel, centred, with its pins facing the central band
set state_x [on_grid [expr {($die_width - $state_width) / 2}] $site_width]
set south_state_y [expr {ceil(($delay_height + $pin_channel) / $row_height - 1e-6) * $row_height}]
set north_state_y [on_grid [expr {$die_height - $delay_height - $pin_channel - $state_height}] $row_height]
set south_state [lindex $detector_states 0]
set north_state [lindex $detector_states 1]
place_macro -macro_name $south_state -location [list $state_x $south_state_y] -orientation MX -exact
place_macro -macro_name $north_state -location [list $state_x $north_state_y] -orientation R0 -exact

# keep-outs
# a thin halo keeps cells off the memory edges, where the pins and the supply straps land
foreach name [concat $delay_lines $detector_states] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {max(0.0, double([$box xMin]) / $dbu - $halo)}]
  set y1 [expr {max(0.0, double([$box yMin]) / $dbu - $halo)}]
  set x2 [expr {min($die_width, double([$box xMax]) / $dbu + $halo)}]
  set y2 [expr {min($die_height, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
