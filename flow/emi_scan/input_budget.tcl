# lane 0's inputs from the top
# lane 0 takes its samples, its configuration and the result acknowledge from the top's own logic, which the
# flow times through the lane's slow view. The view asks only for the setup of the lane's first register,
# while the lane's input budget bounds the arrival at the pin at INPUT_BUDGET after the lane's mean register
# arrival, so every such pin gets a maximum delay, read by the flow only, that puts its required time at
# that bound less INPUT_BUDGET_MARGIN. A maximum delay to a lane pin keeps the lane's clock latency and the
# view's setup in the required time, so these are read first with a bound of zero and taken out again.
set budget_clock [get_pins u_lane0/clk]
set budget_mean [expr {[arrival $budget_clock] + [lane_insertion [rise_slew $budget_clock]]}]
set budget_target [expr {$budget_mean + $::env(INPUT_BUDGET) - $::env(INPUT_BUDGET_MARGIN)}]
set budget_pins [get_pins {u_lane0/smp_in* u_lane0/cfg_in_* u_lane0/res_out_ack*}]
set_max_delay 0 -to $budget_pins
# a pin that no path reaches, such as an address bit held constant, gets no bound
set bounded {}
set budget_offsets {}
foreach pin $budget_pins {
  set required [tcl::mathfunc::min {*}[lmap edge {rise fall} {get_property $pin required_max_$edge}]]
  if {[string is double -strict $required] && abs($required) < 1e6} {
    lappend bounded $pin
    lappend budget_offsets $required
  }
}
if {[llength $bounded] == 0} {
  utl::error FLW 938 "no input of u_lane0 has a required time"
}
foreach pin $bounded offset $budget_offsets {
  set_max_delay [format %.3f [expr {$budget_target - $offset}]] -to $pin
}
utl::info FLW 939 "[llength $bounded] of [llength $budget_pins] inputs of u_lane0 bounded at [format %.3f $budget_target] ns,\
  the lane's registers at [format %.3f $budget_mean] ns"
