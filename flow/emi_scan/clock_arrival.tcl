# clock arrivals at the slow corner, midway between early and late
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

# the lane's own insertion against the slew at its clk pin
# LANE_INSERTION holds a table of slew and mean register arrival of the routed lane, extracted as sign-off
# reads the slow corner (scripts/lane_insertion.tcl); between its rows the insertion is interpolated
set ::lane_table {}
set file [open $::env(LANE_INSERTION)]
foreach line [split [string trim [read $file]] \n] {
  if {[scan $line "%f %f" slew insertion] != 2} {
    utl::error FLW 944 "unreadable row in $::env(LANE_INSERTION): $line"
  }
  lappend ::lane_table [list $slew $insertion]
}
close $file
if {[llength $::lane_table] < 2} {
  utl::error FLW 945 "$::env(LANE_INSERTION) holds fewer than two rows"
}

proc lane_insertion {slew} {
  set index 1
  while {$index < [llength $::lane_table] - 1 && $slew > [lindex $::lane_table $index 0]} {
    incr index
  }
  lassign [lindex $::lane_table [expr {$index - 1}]] low_slew low
  lassign [lindex $::lane_table $index] high_slew high
  expr {$low + ($high - $low) * ($slew - $low_slew) / ($high_slew - $low_slew)}
}

proc rise_slew {pin} {
  with_output_to_variable text {report_slews -scenes slow -digits 4 $pin}
  if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
    utl::error FLW 946 "no rising slew at [get_full_name $pin]"
  }
  return $slew
}

# mean register arrival of the four lanes: each lane's pin arrival plus its insertion at its pin's slew
proc lane_mean {} {
  set times {}
  set slews {}
  foreach pin [get_pins u_lane*/clk] {
    set slew [rise_slew $pin]
    lappend slews $slew
    lappend times [expr {[arrival $pin] + [lane_insertion $slew]}]
  }
  if {[llength $times] != 4} {
    utl::error FLW 947 "the balance needs four lane clock pins, found [llength $times]"
  }
  set ::lane_slew [mean $slews]
  mean $times
}
