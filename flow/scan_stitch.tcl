set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

# the port or cell where a clock pin's net begins, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# an output port is freed from the constant that the RTL ties it to
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 925 "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $bterm disconnect
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# scan flops by clock, with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend flops $root [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# synchronizer first stages
# a flop whose D comes from a constant or from a flop of another clock, and whose Q feeds one flop alone,
# stays right in front of that flop, so that no chain ends on it or takes its output elsewhere
set follows {}
set ::first_stages {}
foreach root [dict keys $flops] {
  foreach entry [dict get $flops $root] {
    set inst [$block findInst [lindex $entry 0]]
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
      continue
    }
    lassign [driver_of $d_net] kind driver
    set foreign 0
    if {$kind eq "pin"} {
      set source [$driver getInst]
      set source_master [[$source getMaster] getName]
      if {[string match sg13g2_tie* $source_master]} {
        set foreign 1
      } elseif {[string match sg13g2_sdf* $source_master] && [clock_root [$source findITerm CLK]] ne $root} {
        set foreign 1
      }
    }
    if {!$foreign} {
      continue
    }
    dict set ::first_stages [$inst getName] 1
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # a flop that only holds a constant for another clock's synchronizer stays in its own clock's chain
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [clock_root [[[lindex $loads 0] getInst] findITerm CLK]] eq $root} {
      dict set follows [[[lindex $loads 0] getInst] getName] [$inst getName]
    }
  }
}

# order by place
# each chain takes a vertical stripe of the design, runs up its west half and back down its east half, so
# that it starts and ends near the south edge where its ports are
proc serpentine {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {([llength $entries] + 1) / 2}]
  set up [lsort -real -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $entries $half end]]
  return [concat $up $down]
}

proc stitch {chain_names scan_in scan_out follows} {
  set block [ord::get_db_block]
  set names {}
  foreach name $chain_names {
    if {[dict exists $follows $name]} {
      lappend names [dict get $follows $name]
    }
    if {[lsearch -exact [dict values $follows] $name] < 0} {
      lappend names $name
    }
  }
  # a first stage that would end the chain, such as a flop that loads a constant for another clock's
  # synchronizer, goes to the chain's start instead
  set moved 0
  while {$moved < [llength $names] && [dict exists $::first_stages [lindex $names end]]} {
    set names [linsert [lrange $names 0 end-1] 0 [lindex $names end]]
    incr moved
  }
  set net [port_net $scan_in]
  foreach name $names {
    set inst [$block findInst $name]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [output_net $inst]
  }
  free_output $scan_out
  [$block findBTerm $scan_out] connect $net
  return [llength $names]
}

set chains [split $::env(SCAN_CHAINS) ";"]
set report {}
foreach chain_set $chains {
  lassign $chain_set root first_chain count
  if {![dict exists $flops $root]} {
    utl::error FLW 922 "scan: no flops on clock $root"
  }
  set entries [lsort -real -index 1 [dict get $flops $root]]
  set total [llength $entries]
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * $total / $count}]
    set to [expr {($part + 1) * $total / $count - 1}]
    set ordered [lmap entry [serpentine [lrange $entries $from $to]] {lindex $entry 0}]
    set chain [expr {$first_chain + $part}]
    set length [stitch $ordered "scan_in\[$chain\]" "scan_out\[$chain\]" $follows]
    lappend report "$chain:$length"
  }
  dict unset flops $root
}
if {[dict size $flops] > 0} {
  utl::error FLW 923 "scan: flops on clocks [dict keys $flops] belong to no chain"
}
utl::info FLW 924 "scan: chains stitched (chain:flops) $report"
