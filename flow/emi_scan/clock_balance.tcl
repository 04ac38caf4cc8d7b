# trunk to the lanes
source $::env(PROJECT_DIR)/flow/emi_scan/clock_trunk.tcl

# the top's branch against the lanes
# the lanes' registers see the arrival at their clk pins plus the lane's own insertion at that pin's slew;
# buffers in front of the top's branch bring the mean arrival of the top's registers up to that
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/emi_scan/clock_arrival.tcl

set target [lane_mean]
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
utl::info FLW 943 "clock balance: lanes' registers at [format %.3f $target] ns (lane pins at [format %.3f $::lane_slew] ns slew),\
  the top's at [format %.3f [top_mean]] ns after $added buffers"
detailed_placement

source $::env(PROJECT_DIR)/flow/emi_scan/result_hold.tcl
source $::env(PROJECT_DIR)/flow/emi_scan/input_budget.tcl

source $::env(PROJECT_DIR)/flow/post_cts.tcl
