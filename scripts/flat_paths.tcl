if {![info exists ::env(PATH_COUNT)] || ![string is integer -strict $::env(PATH_COUNT)]} {
  puts "FAULT PATH_COUNT is not set to a number"
  exit 2
}
set count $::env(PATH_COUNT)
source [file join [file dirname [info script]] flat_load.tcl]
if {$faults > 0} {
  finish
}
set run ${mode}_$corner

proc level {name} {
  set parts [split $name /]
  if {[llength $parts] > 1 && [regexp {^u_lane([0-9]+)$} [lindex $parts 0] -> lane]} {
    return lane$lane
  }
  return top
}

# the worst endpoints of each check, over every path group
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set paths [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
  if {![llength $paths]} {
    fault "no $check path in $run"
    continue
  }
  set rank 0
  foreach entry [lrange $paths 0 [expr {$count - 1}]] {
    lassign $entry slack path
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "PATH %s_%s_%d %.3f from %s (%s) to %s (%s)" $run $check [incr rank] $slack \
      $start [level $start] $end [level $end]]
  }

  # the worst path in full, with both clock paths
  lassign [lindex $paths 0] slack path
  report_checks -path_delay $side -to [get_property $path endpoint] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3
}

finish
