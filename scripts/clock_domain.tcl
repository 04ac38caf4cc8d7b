source [file join [file dirname [info script]] flat_load.tcl]
proc ns {value} {
  format %.3f $value
}
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}
foreach name {INSERTION_LIMIT SKEW_LIMIT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "FAULT $name is not set to a number"
    exit 2
  }
}
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

# sinks of each clock: the clock pins of its registers and SRAMs, grouped by lane and top
# every register of the design takes its clock on the rising edge, and a falling one would be measured
# against the wrong edge
set sinks {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling]} {
    fault "[llength $falling] registers take $name on its falling edge"
  }
  set groups {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set group [lindex [split [get_full_name $pin] /] 0]
    if {$group ni $lanes} {
      set group top
    }
    dict lappend groups $group $pin
  }
  dict set sinks $name $groups
}
foreach name {clk reg_clk} {
  if {![dict exists $sinks $name] || ![dict size [dict get $sinks $name]]} {
    fault "no register takes $name"
  }
}
if {$faults > 0} {
  finish
}

# arrivals from the clock port, with the constraints' 5% derates and without
# the derated spread is the latest late arrival less the earliest early one, with no credit for the
# shared part of the tree
foreach derates {ocv nominal} {
  if {$derates eq "nominal"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  dict for {name groups} $sinks {
    set run ${corner}_${derates}_$name
    set all_early {}
    set all_late {}
    set held 0
    foreach group [lsort [dict keys $groups]] {
      set early {}
      set late {}
      set middle {}
      foreach pin [dict get $groups $group] {
        set first [get_property $pin arrival_min_rise]
        set last [get_property $pin arrival_max_rise]
        if {![finite $first] || ![finite $last]} {
          # a clock gate whose enable is tied off holds its registers' clock (the unused east inputs of
          # the last lane); any other sink without an arrival is a fault of the tree
          with_output_to_variable value { report_constant $pin }
          if {[regexp {\s[01]\s*$} $value]} {
            incr held
          } else {
            fault "clock pin [get_full_name $pin] sees no arrival of $name"
          }
          continue
        }
        lappend early [list $first [get_full_name $pin]]
        lappend late [list $last [get_full_name $pin]]
        lappend middle [expr {($first + $last) / 2}]
      }
      if {![llength $middle]} {
        continue
      }
      set earliest [lindex [lsort -real -index 0 $early] 0 0]
      set latest [lindex [lsort -real -index 0 $late] end 0]
      puts "FIGURE ${run}_${group}_sinks [llength $middle]"
      puts "FIGURE ${run}_${group}_mean [ns [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]"
      puts "FIGURE ${run}_${group}_spread [ns [expr {$latest - $earliest}]]"
      lappend all_early {*}$early
      lappend all_late {*}$late
    }
    if {![llength $all_early]} {
      fault "no register sees an arrival of $name"
      continue
    }
    lassign [lindex [lsort -real -index 0 $all_early] 0] earliest earliest_pin
    lassign [lindex [lsort -real -index 0 $all_late] end] insertion latest_pin
    set skew [expr {$insertion - $earliest}]
    puts "FIGURE ${run}_held_sinks $held"
    puts "FIGURE ${run}_insertion [ns $insertion]"
    puts "FIGURE ${run}_skew [ns $skew]"
    puts "PIN ${run}_earliest [ns $earliest] at $earliest_pin"
    puts "PIN ${run}_latest [ns $insertion] at $latest_pin"

    # the lanes' clock pins
    if {$name eq "clk"} {
      set pins {}
      foreach lane $lanes {
        set pin [get_pins $lane/clk]
        set first [get_property $pin arrival_min_rise]
        set last [get_property $pin arrival_max_rise]
        if {![finite $first] || ![finite $last]} {
          fault "no arrival of clk at $lane/clk"
          continue
        }
        puts "FIGURE ${run}_${lane}_pin_early [ns $first]"
        puts "FIGURE ${run}_${lane}_pin_late [ns $last]"
        lappend pins $first $last
      }
      if {[llength $pins]} {
        puts "FIGURE ${run}_lane_pins_spread [ns [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]"
      }
    }

    # the specification's limits hold for the core clock with derates
    if {$name eq "clk" && $derates eq "ocv"} {
      judge insertion_$corner [expr {$insertion <= $insertion_limit}] "[ns $insertion] ns against $insertion_limit ns"
      judge skew_$corner [expr {$skew <= $skew_limit}] "[ns $skew] ns against $skew_limit ns"
    }
  }
}

finish
