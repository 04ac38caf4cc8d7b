# hold on lane 0's results
# lane 0 sends its results west to the top's own receivers over a short wire, where every other lane's
# results meet a neighbour's input buffer and hold padding. The lane's fast view puts its outputs later
# than the lane's minimum output budget promises, by a different amount at each pin, so the repair sees
# hold slack there that the budget does not grant. Each result pin gets a minimum delay, read by the
# flow only, that asks for RESULT_HOLD_DELAY beyond hold at the pin the view puts earliest and adds the
# view's lateness of every other pin over that one.
proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 4 $pin}
  if {![regexp {r (-?[0-9.]+):[-0-9.]+ f (-?[0-9.]+):} $text -> rise fall]} {
    utl::error FLW 948 "no fast arrival at [get_full_name $pin]"
  }
  expr {min($rise, $fall)}
}

set result_pins [get_pins {u_lane0/res_out_data* u_lane0/res_out_valid*}]
set arrivals [lmap pin $result_pins { early_arrival $pin }]
set earliest [tcl::mathfunc::min {*}$arrivals]
foreach pin $result_pins arrival $arrivals {
  set_min_delay [format %.3f [expr {$::env(RESULT_HOLD_DELAY) + $arrival - $earliest}]] -through $pin
}
utl::info FLW 949 "[llength $result_pins] result pins of u_lane0 held [format %.3f $::env(RESULT_HOLD_DELAY)] ns\
  beyond hold, their view running up to [format %.3f [expr {[tcl::mathfunc::max {*}$arrivals] - $earliest}]] ns later"
