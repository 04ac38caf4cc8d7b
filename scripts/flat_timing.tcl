source [file join [file dirname [info script]] flat_load.tcl]
set run ${mode}_$corner
proc ns {value} {
  format %.3f $value
}
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# setup and hold
# setup is held to its limit at the slow corner, hold at both
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    fault "no $check path in $run"
    continue
  }
  set slack [get_property $worst slack]
  set failing {}
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set end_slack [get_property $end slack]
    if {$end_slack < 0} {
      dict set failing [get_full_name [get_property $end endpoint]] 1
      set total [expr {$total + $end_slack}]
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set finish [get_full_name [get_property $worst endpoint]]
  puts "FIGURE ${run}_${check}_wns [ns $slack]"
  puts "FIGURE ${run}_${check}_tns [ns $total]"
  puts "FIGURE ${run}_${check}_failing [dict size $failing]"
  puts "PATH ${run}_$check [ns $slack] from $start to $finish"
  if {$check eq "hold" || $corner eq "slow"} {
    judge ${check}_$run [expr {$slack >= 0}] "worst slack [ns $slack] ns, [dict size $failing] failing endpoints"
  }
}

# paths across a lane boundary
# each passes a data pin of a lane, whose slack is that of its worst path
foreach {side check} {max setup min hold} {
  set worst_pin ""
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      set slack [get_property $pin slack_$side]
      if {[finite $slack] && ($worst_pin eq "" || $slack < $worst_slack)} {
        set worst_pin $pin
        set worst_slack $slack
      }
    }
  }
  if {$worst_pin eq ""} {
    fault "no $check path crosses a lane boundary in $run"
    continue
  }
  set worst [lindex [find_timing_paths -through $worst_pin -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set start [get_full_name [get_property $worst startpoint]]
  set finish [get_full_name [get_property $worst endpoint]]
  puts "FIGURE ${run}_cross_${check}_wns [ns $worst_slack]"
  puts "PATH ${run}_cross_$check [ns [get_property $worst slack]] from $start through [get_full_name $worst_pin] to $finish"
}

# lane budgets
if {![info exists ::env(LANE_SDC)] || ![file readable $::env(LANE_SDC)]} {
  fault "missing file of the lane's constraints (LANE_SDC)"
  finish
}
# the lane's own constraints are read in a safe interpreter that keeps the port delays, the period and the
# uncertainty, and passes over everything else
set lane_delays {}
set lane_tied {}
proc lane_constraint {command args} {
  set options {}
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-name -period -waveform -clock -reference_pin -setup -hold}} {
      dict set options $word [lindex $args [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set options $word 1
    } else {
      lappend words $word
    }
  }
  switch -- $command {
    create_clock {
      set ::lane_clock [dict get $options -name]
      set ::lane_period [dict get $options -period]
    }
    set_clock_uncertainty {
      foreach side {-setup -hold} {
        if {[dict exists $options $side]} {
          set ::lane_uncertainty($side) [dict get $options $side]
        }
      }
    }
    set_input_delay -
    set_output_delay {
      set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
      set sides [lmap side {max min} { if {[dict exists $options -$side]} { set side } else continue }]
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach side $sides {
        lappend ::lane_delays [list $direction $side [lindex $words 0] [lindex $words 1]]
      }
    }
    set_case_analysis {
      lappend ::lane_tied {*}[lindex $words 1]
    }
  }
  return ""
}
set reader [interp create -safe]
$reader eval [list set ::env(SIGNOFF_MODE) $mode]
$reader eval {
  proc get_ports {patterns} { lmap pattern $patterns { list port $pattern } }
  proc get_clocks {name} { return $name }
  proc all_outputs {} { list {output *} }
  proc all_inputs {} { list {input *} }
  proc at_mean_arrival {clock} { list -clock $clock }
}
$reader alias unknown lane_constraint
$reader invokehidden source $::env(LANE_SDC)
interp delete $reader
if {![info exists lane_period] || ![info exists lane_uncertainty(-setup)] || ![info exists lane_uncertainty(-hold)]} {
  fault "no clock period or uncertainty in $::env(LANE_SDC)"
  finish
}

# the budget of each lane port, the last delay that names it counting
proc names {object port direction} {
  lassign $object kind pattern
  set pattern [string map {[ \\[ ] \\]} $pattern]
  expr {($kind eq "port" || $kind eq $direction) && [string match $pattern $port]}
}
# in functional mode sign-off holds scan_en at 0, so the scan ports carry nothing that the design uses;
# the top gives them idle budgets of its own, and their budgets count in shift mode
set idle [expr {$mode eq "func" ? {scan_in* scan_out*} : {}}]
set budgets {}
set lane0 [lindex $lanes 0]
foreach pin [get_pins $lane0/*] {
  set port [string range [get_full_name $pin] [string length $lane0/] end]
  set direction [get_property $pin direction]
  if {[lsearch -exact [lmap object $lane_tied { names $object $port $direction }] 1] >= 0} {
    continue
  }
  if {[lsearch -exact [lmap pattern $idle { string match $pattern $port }] 1] >= 0} {
    continue
  }
  foreach delay $lane_delays {
    lassign $delay delay_direction side value objects
    if {$delay_direction ne $direction} {
      continue
    }
    foreach object $objects {
      if {[names $object $port $direction]} {
        dict set budgets $port $side $value
      }
    }
  }
}
if {![dict size $budgets]} {
  fault "no port budget found in $::env(LANE_SDC)"
  finish
}

# each lane's mean register clock arrival, midway between early and late as sign-off takes it
set arrivals {}
foreach pin [all_registers -clock $lane_clock -clock_pins] {
  set name [get_full_name $pin]
  set lane [lindex [split $name /] 0]
  if {$lane ni $lanes || [get_property [get_property $pin instance] is_memory]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[finite $early] && [finite $late]} {
    dict lappend arrivals $lane [expr {($early + $late) / 2}]
  }
}

# margins against the budgets, positive where the rest of the design keeps within them
# an input must arrive within its maximum delay and change no sooner than its minimum delay after the
# lane's mean arrival; an output must leave the rest of the cycle to the lane and ask for no more hold
# than the lane's minimum output delay allows. The timer gives a lane pin the times of its net's driver,
# so the wire across the boundary counts on the receiving side.
set hold_uncertainty $lane_uncertainty(-hold)
set setup_uncertainty $lane_uncertainty(-setup)
foreach lane $lanes {
  if {![dict exists $arrivals $lane]} {
    fault "no register clock arrival in $lane"
    continue
  }
  set values [dict get $arrivals $lane]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts "FIGURE ${run}_${lane}_mean_arrival [ns $mean]"
  set worst {}
  set untimed 0
  dict for {port budget} $budgets {
    set pin [get_pins $lane/$port]
    set direction [get_property $pin direction]
    set margins {}
    if {$direction eq "input"} {
      set late [lmap edge {rise fall} { get_property $pin arrival_max_$edge }]
      set early [lmap edge {rise fall} { get_property $pin arrival_min_$edge }]
      set late [lmap value $late { if {[finite $value]} { set value } else continue }]
      set early [lmap value $early { if {[finite $value]} { set value } else continue }]
      if {[dict exists $budget max] && [llength $late]} {
        dict set margins input_max [expr {$mean + [dict get $budget max] - [tcl::mathfunc::max {*}$late]}]
      }
      if {[dict exists $budget min] && [llength $early]} {
        dict set margins input_min [expr {[tcl::mathfunc::min {*}$early] - $mean - [dict get $budget min]}]
      }
    } else {
      set late [lmap edge {rise fall} { get_property $pin required_max_$edge }]
      set early [lmap edge {rise fall} { get_property $pin required_min_$edge }]
      set late [lmap value $late { if {[finite $value]} { set value } else continue }]
      set early [lmap value $early { if {[finite $value]} { set value } else continue }]
      if {[dict exists $budget max] && [llength $late]} {
        set allowed [expr {$mean + $lane_period - $setup_uncertainty - [dict get $budget max]}]
        dict set margins output_max [expr {[tcl::mathfunc::min {*}$late] - $allowed}]
      }
      if {[dict exists $budget min] && [llength $early]} {
        set allowed [expr {$mean + $hold_uncertainty - [dict get $budget min]}]
        dict set margins output_min [expr {$allowed - [tcl::mathfunc::max {*}$early]}]
      }
    }
    if {![dict size $margins]} {
      incr untimed
    }
    dict for {kind margin} $margins {
      if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $margin $port]
      }
    }
  }
  set met 1
  set text {}
  foreach kind {input_max input_min output_max output_min} {
    if {![dict exists $worst $kind]} {
      fault "no timed port of $lane for $kind"
      continue
    }
    lassign [dict get $worst $kind] margin port
    puts "FIGURE ${run}_${lane}_${kind}_margin [ns $margin]"
    puts "PIN ${run}_${lane}_$kind [ns $margin] at $lane/$port"
    # maximum budgets count at the slow corner, minimum budgets at both
    if {[string match *_min $kind] || $corner eq "slow"} {
      set met [expr {$met && $margin >= 0}]
      lappend text "$kind [ns $margin]"
    }
  }
  puts "NOTE $lane: [dict size $budgets] ports with a budget, $untimed of them without a timed path"
  judge budgets_${lane}_$run $met "worst margins (ns): [join $text {, }]"
}

finish
