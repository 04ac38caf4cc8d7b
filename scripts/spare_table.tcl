# spare clusters of a routed level: place, size and cell types, as rows for the spare-cell table
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

array set box {}
array set cells {}
array set types {}
array set used {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  incr types($master)
  incr cells($cluster)
  if {![info exists used($master)]} {
    set used($master) 0
    set used($cluster) 0
  }
  if {![info exists used($cluster)]} {
    set used($cluster) 0
  }
  # a spare gate is in use once its output drives a net with a load; a spare flip-flop drives the next flop
  # of its scan chain, so it is in use once its D or reset is off its tie
  if {[string match *df* $master]} {
    if {![on_tie [$inst findITerm D]] || ![on_tie [$inst findITerm RESET_B]]} {
      incr used($master)
      incr used($cluster)
    }
  } elseif {![string match *tie* $master]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr used($master)
        incr used($cluster)
      }
    }
  }
  set bbox [$inst getBBox]
  if {[info exists box($cluster)]} {
    lassign $box($cluster) x0 y0 x1 y1
    set box($cluster) [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  } else {
    set box($cluster) [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
if {[array size box] == 0} {
  puts "FAIL no spare cells in $::env(ODB)"
  exit 1
}

set out [open $::env(OUT) w]
foreach master [lsort [array names types]] {
  puts $out "TYPE $master $types($master) $used($master)"
}
foreach cluster [lsort [array names box]] {
  lassign $box($cluster) x0 y0 x1 y1
  puts $out [format "CLUSTER %s %.1f %.1f %.1f %.1f %d %d" $cluster [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $cells($cluster) $used($cluster)]
}
close $out
puts "PASS [array size box] spare clusters"
