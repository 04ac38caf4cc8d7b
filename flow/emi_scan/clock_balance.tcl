# trunk to the lanes
source $::env(PROJECT_DIR)/flow/emi_scan/clock_trunk.tcl

# the top's branch against the lanes
# the lanes' registers see the arrival at their clk pins plus the lane's own insertion (LANE_INSERTION, the
# middle of the lane view's clock tree path at the slow corner); buffers in front of the top's branch
# bring the mean arrival of the top's registers up to that
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc top_mean {} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  mean $times
}

set lane_times {}
foreach pin [get_pins u_lane*/clk] {
  lappend lane_times [arrival $pin]
}
set target [expr {[mean $lane_times] + $::env(LANE_INSERTION)}]
set branch [get_cells clk_top]
set added 0
set step 0.0
set gap [expr {$target - [top_mean]}]
while {$gap > $step / 2 && $added < 40} {
  set before [top_mean]
  set block [ord::get_db_block]
  set location [lmap value [[$block findInst clk_top] getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
  set feed [get_nets -of_objects [get_pins clk_top/A]]
  unset_dont_touch $feed
  set buffer [insert_buffer -buffer_cell $::env(BALANCE_CELL) -load_pins [list [get_full_name $branch]/A] \
    -location $location -buffer_name clk_balance -net_name clk_balance_net]
  set_dont_touch $feed
  set_dont_touch $buffer
  estimate_parasitics -placement
  incr added
  set step [expr {[top_mean] - $before}]
  set gap [expr {$target - [top_mean]}]
}
utl::info FLW 943 "clock balance: lanes' registers at [format %.3f $target] ns, the top's at [format %.3f [top_mean]] ns after $added buffers"
detailed_placement

source $::env(PROJECT_DIR)/flow/post_cts.tcl
