foreach name {ROLE MODE CORNER LIBS TOP_NETLIST SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAULT $name is not set"
    exit 2
  }
}
set role $::env(ROLE)

# the block as sign-off's parasitics time it, or its Liberty view in a wrapper of the same ports
if {$role eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
  if {$faults > 0} {
    finish
  }
} elseif {$role eq "view"} {
  if {![info exists ::env(VIEW)] || $::env(VIEW) eq ""} {
    puts "FAULT VIEW is not set"
    exit 2
  }
  foreach file [concat $::env(LIBS) $::env(VIEW) $::env(TOP_NETLIST) $::env(SDC)] {
    if {![file readable $file]} {
      puts "FAULT missing file $file"
      exit 2
    }
  }
  foreach lib [concat $::env(LIBS) $::env(VIEW)] {
    read_liberty $lib
  }

  # the wrapper takes its ports from the header of the block's netlist
  set stream [open $::env(TOP_NETLIST)]
  set text [read $stream]
  close $stream
  if {![regexp {\nmodule emi_scan\s*\(([^;]*)\);(.*?)\n\s*(wire|endmodule)} $text -> names body]} {
    puts "FAULT no module emi_scan in $::env(TOP_NETLIST)"
    exit 2
  }
  set lines [list "module view_top ([string trim $names]);"]
  set connections {}
  foreach {-> direction range list} [regexp -all -inline {(input|output)\s+(\[[^\]]*\])?\s*([^;]+);} $body] {
    foreach port [split $list ,] {
      set port [string trim $port]
      lappend lines "  $direction $range $port;"
      lappend connections ".$port\($port\)"
    }
  }
  lappend lines "  emi_scan u_block ([join $connections {, }]);" endmodule
  set wrapper [file rootname $::env(OUT)].v
  set stream [open $wrapper w]
  puts $stream [join $lines \n]
  close $stream
  read_verilog $wrapper
  link_design view_top

  set ::env(SIGNOFF_MODE) $::env(MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  puts "FAULT ROLE is flat or view, not $role"
  exit 2
}

# port timing from the clock edge at the clock port
# an input's setup requirement is how long before the capturing edge it must arrive, and its hold
# requirement how long after the edge it must hold; an output's times are its late and early arrival
# after the launching edge. Requirements count the constraints' uncertainty and the port's driver.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}
proc port_time {pin side which} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${which}_${side}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  if {($which eq "required") == ($side eq "max")} {
    return [tcl::mathfunc::min {*}$values]
  }
  return [tcl::mathfunc::max {*}$values]
}
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[lmap port [get_property $clock sources] { get_full_name $port }]
}
set rows {}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $sources} {
    continue
  }
  set pin [sta::find_pin $port]
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set late [port_time $pin max required]
    set early [port_time $pin min required]
    set setup ""
    if {$late ne ""} {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack] 0]
      set setup [expr {[get_property [get_property $path endpoint_clock] period] - $late}]
    }
    lappend rows [list $port setup $setup] [list $port hold $early]
  } else {
    lappend rows [list $port late [port_time $pin max arrival]] [list $port early [port_time $pin min arrival]]
  }
}

set stream [open $::env(OUT) w]
foreach row $rows {
  lassign $row port kind value
  puts $stream "$port $kind [expr {$value eq "" ? "-" : [format %.4f $value]}]"
}
close $stream
puts "NOTE [llength $rows] port figures of $role $::env(MODE) $::env(CORNER) in $::env(OUT)"
