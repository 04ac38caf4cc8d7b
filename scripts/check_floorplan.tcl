set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}
proc pass {text} {
  puts "PASS $text"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# flow settings, as the make files of the flow export them
set settings {}
foreach file $::env(SETTINGS) {
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fault "setting $name is not given"
    return ""
  }
  dict get $::settings $name
}

# routing layers
# signals stay on Metal2 to Metal5 at both levels; supply pins are on TopMetal1 in the lane, and on
# TopMetal1 and TopMetal2 in the top
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
if {$lowest eq "Metal2" && $highest eq "Metal5"} {
  pass "routing layers $lowest to $highest"
} else {
  fault "routing layers are $lowest to $highest, not Metal2 to Metal5"
}
set supply_layers [expr {$level eq "emi_lane" ? {TopMetal1} : {TopMetal1 TopMetal2}}]
set bad_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_layers} {
          lappend bad_layers "[$bterm getName]:$layer"
        }
      } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend bad_layers "[$bterm getName]:$layer"
      }
    }
  }
}
if {[llength $bad_layers] == 0} {
  pass "pin layers"
} else {
  fault "pins on the wrong layer: [lrange [lsort -unique $bad_layers] 0 9]"
}

# utilization: synthesized cell area and memory area over the whole core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set content $::env(SYNTH_AREA)
if {$level eq "emi_scan"} {
  set content [expr {$content + 4 * $::env(LANE_SYNTH_AREA)}]
}
set utilization [expr {100.0 * $content / $core_area}]
puts [format "FIGURE utilization_pct %.1f" $utilization]
if {$utilization >= 45.0 && $utilization <= 56.0} {
  pass [format "utilization %.1f%% within 45%% to 56%%" $utilization]
} else {
  fault [format "utilization %.1f%% is outside 45%% to 56%%" $utilization]
}

# macros by kind, each with its place and orientation
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set named [lmap inst $found {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
proc expect_orient {inst orient} {
  if {[$inst getOrient] eq $orient} {
    pass "[$inst getName] is $orient"
  } else {
    fault "[$inst getName] is [$inst getOrient], not $orient"
  }
}

set die [$block getDieArea]
if {$level eq "emi_lane"} {
  set delay [macros_of RM_IHPSG13_1P_64x64*]
  set state [macros_of RM_IHPSG13_2P_256x32*]
  if {[llength $delay] != 2 || [llength $state] != 2} {
    fault "the lane holds [llength $delay] 64x64 and [llength $state] 256x32 memories, not two of each"
  } else {
    set delay [lmap pair [lsort -integer -index 0 [lmap inst $delay {list [[$inst getBBox] yMin] $inst}]] {lindex $pair 1}]
    set state [lmap pair [lsort -integer -index 0 [lmap inst $state {list [[$inst getBBox] yMin] $inst}]] {lindex $pair 1}]
    # the stacks: 64x64 against the edge, the two-port behind it, pins facing the pin channel and the band
    expect_orient [lindex $delay 0] MX
    expect_orient [lindex $state 0] MX
    expect_orient [lindex $delay 1] R0
    expect_orient [lindex $state 1] R0
    if {[[[lindex $delay 0] getBBox] yMin] != [$die yMin] || [[[lindex $delay 1] getBBox] yMax] != [$die yMax]} {
      fault "the 64x64 memories do not touch the south and north edges"
    } else {
      pass "64x64 memories against the south and north edges"
    }
    set south_channel [expr {[um [[[lindex $state 0] getBBox] yMin]] - [um [[[lindex $delay 0] getBBox] yMax]]}]
    set north_channel [expr {[um [[[lindex $delay 1] getBBox] yMin]] - [um [[[lindex $state 1] getBBox] yMax]]}]
    foreach {side width} [list south $south_channel north $north_channel] {
      if {$width >= 25.0 && $width <= 40.0} {
        pass [format "%s pin channel %.1f um" $side $width]
      } else {
        fault [format "%s pin channel is %.1f um, not 25 to 40 um" $side $width]
      }
    }
  }
} else {
  set lanes [macros_of emi_lane]
  set memories [macros_of RM_IHPSG13_*]
  if {[llength $lanes] != 4} {
    fault "the top holds [llength $lanes] lanes, not four"
  }
  foreach inst $memories {
    expect_orient $inst R90
    if {[um [[$inst getBBox] xMax]] > [um [$core xMin]] + [setting TOP_COLUMN_WIDTH]} {
      fault "[$inst getName] leaves the top column"
    }
  }
  # lanes in name order from west to east, on the corridor, with plain channels of at most 40 um
  set previous ""
  foreach lane $lanes {
    expect_orient $lane R0
    set box [$lane getBBox]
    if {$previous ne ""} {
      set gap [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
      if {$gap < 0 || $gap > 40.0} {
        fault [format "channel between %s and %s is %.2f um" [$previous getName] [$lane getName] $gap]
      } else {
        pass [format "channel between %s and %s is %.2f um" [$previous getName] [$lane getName] $gap]
      }
    }
    set previous $lane
  }
  set corridor [expr {[um [[[lindex $lanes 0] getBBox] yMin]] - [um [$core yMin]]}]
  if {$corridor >= 25.0 && $corridor <= 40.0} {
    pass [format "corridor %.2f um" $corridor]
  } else {
    fault [format "corridor is %.2f um, not 25 to 40 um" $corridor]
  }
}

# keep-outs
# every memory lies under a placement blockage with a halo, the channels are blocked, and no cell stands in them
proc blocked {x1 y1 x2 y2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set halo [expr {round(1.0 * $dbu)}]
foreach inst [macros_of RM_IHPSG13_*] {
  set box [$inst getBBox]
  if {[blocked [expr {max([$box xMin] - $halo, [$die xMin])}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
       [expr {min([$box xMax] + $halo, [$die xMax])}] [expr {min([$box yMax] + $halo, [$die yMax])}]]} {
    pass "keep-out around [$inst getName]"
  } else {
    fault "no keep-out of 1 um or more around [$inst getName]"
  }
}
if {$level eq "emi_scan"} {
  set previous ""
  foreach lane $lanes {
    if {$previous ne ""} {
      set x1 [[$previous getBBox] xMax]
      set x2 [[$lane getBBox] xMin]
      set y1 [[$lane getBBox] yMin]
      set y2 [[$lane getBBox] yMax]
      if {![blocked $x1 $y1 $x2 $y2]} {
        fault "the channel east of [$previous getName] has no placement blockage"
      }
      set inside 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          incr inside
        }
      }
      if {$inside > 0} {
        fault "$inside cells stand in the channel east of [$previous getName]"
      } else {
        pass "channel east of [$previous getName] is empty"
      }
    }
    set previous $lane
  }
}

# pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc side_of {name} {
  set box [pin_box $name]
  if {$box eq {}} {
    return none
  }
  set die [[ord::get_db_block] getDieArea]
  lassign $box x1 y1 x2 y2
  if {$x1 <= [$die xMin]} { return west }
  if {$x2 >= [$die xMax]} { return east }
  if {$y1 <= [$die yMin]} { return south }
  if {$y2 >= [$die yMax]} { return north }
  return inside
}
proc check_side {patterns side {limit {}} {label ""}} {
  if {$label eq ""} {
    set label $patterns
  }
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    if {[side_of $name] ne $side} {
      lappend wrong "$name:[side_of $name]"
    } elseif {$limit ne {}} {
      lassign [pin_box $name] x1 y1 x2 y2
      lassign $limit axis low high
      set at [expr {$axis eq "x" ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
      if {$at < $low || $at > $high} {
        lappend wrong "$name:[format %.1f [um $at]]"
      }
    }
  }
  if {$count == 0} {
    fault "no pins match $label"
  } elseif {[llength $wrong] > 0} {
    fault "[llength $wrong] pins of $label are off the $side edge or its stretch: [lrange $wrong 0 5]"
  } else {
    pass "$count pins of $label on the $side edge"
  }
}

if {$level eq "emi_lane"} {
  check_side {smp_in* res_out_* cfg_in_*} west
  check_side {smp_out* res_in_* cfg_out_*} east
  # the south-west side gap, west of the south 64x64
  set gap [[[lindex $delay 0] getBBox] xMin]
  check_side {clk rst_n scan_en test_mode scan_in* scan_out*} south [list x 0 $gap]
  # east slot s at the height of west slot s
  set pairs {}
  for {set bit 0} {$bit < 93} {incr bit} { lappend pairs "smp_out\[$bit\]" "smp_in\[$bit\]" }
  for {set bit 0} {$bit < 192} {incr bit} { lappend pairs "res_in_data\[$bit\]" "res_out_data\[$bit\]" }
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend pairs "res_in_valid\[$bit\]" "res_out_valid\[$bit\]" "res_in_ack\[$bit\]" "res_out_ack\[$bit\]"
  }
  lappend pairs cfg_out_valid cfg_in_valid
  foreach {bus width} {hop 2 addr 6 data 32} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend pairs "cfg_out_$bus\[$bit\]" "cfg_in_$bus\[$bit\]" }
  }
  set jogs {}
  foreach {east west} $pairs {
    set east_box [pin_box $east]
    set west_box [pin_box $west]
    if {$east_box eq {} || $west_box eq {} || [lindex $east_box 1] != [lindex $west_box 1]} {
      lappend jogs $east
    }
  }
  if {[llength $jogs] == 0} {
    pass "[expr {[llength $pairs] / 2}] east pins at the height of their west pins"
  } else {
    fault "[llength $jogs] east pins are not at the height of their west pins, such as [lrange $jogs 0 4]"
  }
} else {
  set corridor_top [[[lindex $lanes 0] getBBox] yMin]
  check_side {smp* dwl_*} west
  check_side {clk rst_n} west [list y 0 $corridor_top]
  check_side {res_* reg_*} north [list x 0 [expr {[$core xMin] + round([setting TOP_COLUMN_WIDTH] * $dbu)}]]
  check_side {scan_en test_mode scan_in* scan_out*} south
  # the chains of lane k enter and leave below lane k
  set chain 0
  foreach lane $lanes {
    set box [$lane getBBox]
    set names {}
    for {set bit 0} {$bit < 4} {incr bit} {
      foreach bus {scan_in scan_out} {
        lappend names [string map {[ \\[ ] \\]} "$bus\[[expr {$chain + $bit}]\]"]
      }
    }
    check_side $names south [list x [$box xMin] [$box xMax]] "the scan ports of [$lane getName]"
    incr chain 4
  }
}

# scan chains
# every flop is a scan flop on exactly one chain, which runs from its scan_in port to its scan_out port through
# buffers and inverters only, and ends on no synchronizer's first stage; spare flops are no exception
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# the port or cell where a clock pin's net begins, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# a synchronizer's first stage takes a constant, or a flop of another clock, on D
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_sdf* $master] &&
        [clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
      return 1
    }
  }
  return 0
}

# a pin driven by a tie cell
proc tied {iterm} {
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

# spare flops are scan flops on the chains like the others; a spare whose D or RESET_B no longer goes to a
# tie cell was taken into use by a metal change and counts as a functional flop
set scan_flops 0
set plain_flops {}
set spare_flops {}
set used_spares {}
set spare_scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && [regexp {^sg13g2_s?df} $master]} {
    if {[string match sg13g2_sdf* $master]} {
      incr spare_scan_flops
    }
    if {[tied [$inst findITerm D]] && [tied [$inst findITerm RESET_B]]} {
      lappend spare_flops $inst
    } else {
      lappend used_spares $inst
    }
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr)} $master] && ![string match spare_* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fault "[llength $plain_flops] flops are no scan flops, such as [lrange $plain_flops 0 4]"
} else {
  pass "all [expr {$scan_flops - $spare_scan_flops}] flops are scan flops, beside [llength $spare_flops] spare flops and [llength $used_spares] spares in use"
}

set chains [expr {$level eq "emi_lane" ? {0 1 2 3} : {16 17}}]
set on_chain {}
set lengths {}
set spares_per_chain {}
foreach chain $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set spares 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [loads_through_buffers $net]
    set next ""
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fault "chain $chain runs into [$next getName] a second time"
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    if {[string match spare_* [$next getName]]} {
      incr spares
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths "$chain:$length"
  lappend spares_per_chain "$chain:$spares"
  if {!$ended} {
    fault "chain $chain does not reach scan_out\[$chain\] after $length flops"
    continue
  }
  if {[first_stage $last]} {
    fault "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
}
puts "FIGURE chains $lengths"
puts "FIGURE chain_spares $spares_per_chain"
if {[dict size $on_chain] == $scan_flops} {
  pass "chains [join $lengths {, }] hold all $scan_flops scan flops, spares [join $spares_per_chain {, }] among them"
} else {
  fault "chains hold [dict size $on_chain] of $scan_flops scan flops"
}

# spares in use, each by name, then the spares still waiting
set used_faults 0
foreach inst $used_spares {
  set master [[$inst getMaster] getName]
  set inputs [lmap pin {D RESET_B Q} {
    set net [[$inst findITerm $pin] getNet]
    string cat $pin " " [expr {$net eq "NULL" ? "open" : [$net getName]}]
  }]
  puts "spare flop [$inst getName] in use: [join $inputs {, }]"
  if {![string match sg13g2_sdf* $master]} {
    fault "spare flop [$inst getName] is in use (D or RESET_B off its tie) and is no scan flop ($master)"
    incr used_faults
  }
  if {![dict exists $on_chain [$inst getName]]} {
    fault "spare flop [$inst getName] is in use (D or RESET_B off its tie) and stands on no chain"
    incr used_faults
  }
}
if {[llength $used_spares] > 0 && $used_faults == 0} {
  pass "[llength $used_spares] spare flops in use are scan flops on the chains"
}
set off_chain {}
set no_scan {}
foreach inst $spare_flops {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend no_scan [$inst getName]
  }
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $no_scan] > 0} {
  fault "[llength $no_scan] spare flops are no scan flops, such as [lrange $no_scan 0 4]"
}
if {[llength $off_chain] > 0} {
  fault "[llength $off_chain] spare flops stand on no chain, such as [lrange $off_chain 0 4]"
}
if {[llength $spare_flops] == 0} {
  fault "the layout holds no spare flop"
} elseif {[llength $no_scan] + [llength $off_chain] == 0} {
  pass "[llength $spare_flops] spare flops are scan flops on the chains"
}
if {$level eq "emi_scan"} {
  # chains 0 to 15 pass straight to the lanes
  set chain 0
  set wrong {}
  foreach lane $lanes {
    for {set bit 0} {$bit < 4} {incr bit} {
      set found 0
      foreach load [loads_through_buffers [[$block findBTerm "scan_in\[[expr {$chain + $bit}]\]"] getNet]] {
        if {![string match *dbBTerm* $load] && [$load getInst] eq $lane && [[$load getMTerm] getName] eq "scan_in\[$bit\]"} {
          set found 1
        }
      }
      if {!$found} {
        lappend wrong "scan_in\[[expr {$chain + $bit}]\]"
      }
    }
    incr chain 4
  }
  if {[llength $wrong] == 0} {
    pass "scan inputs 0 to 15 reach their lanes"
  } else {
    fault "scan inputs that miss their lane: $wrong"
  }
}

if {$faults > 0} {
  puts "CHECK FAIL: $faults faults"
  exit 1
}
puts "CHECK PASS"
