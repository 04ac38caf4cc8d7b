set level $::env(BUS_LEVEL)
set output [open $::env(BUS_OUT) w]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell roles
proc role {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[string match sg13g2_dlygate* $name]} {
    return delay
  }
  if {[regexp {^sg13g2_(buf|inv)_} $name]} {
    return repeater
  }
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  if {[string match sg13g2_antenna* $name]} {
    return antenna
  }
  if {[regexp {^sg13g2_s?lgcp} $name]} {
    return clock_gate
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
    return register
  }
  return logic
}

# register names without bit indexes and the suffix of synthesis
proc group_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name "" name
  regsub {(\[[0-9]+\])+$} $name "" name
  return $name
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_iterm {object} {
  string match *dbITerm* $object
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the stations in the fan-out or fan-in of a net, through logic, as {kind name pin} with kind register,
# block or port; the nets passed on the way go to the variable that visited names
proc cone {net direction {visited_name ""}} {
  if {$visited_name ne ""} {
    upvar $visited_name visited
  }
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend visited $net
    if {$direction eq "forward"} {
      set ends {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend ends $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName] $bterm]
        }
      }
    } else {
      set ends [list [driver $net]]
    }
    foreach end $ends {
      if {$end eq ""} {
        continue
      }
      if {![is_iterm $end]} {
        lappend found [list port [$end getName] $end]
        continue
      }
      set inst [$end getInst]
      switch [role $inst] {
        register {
          lappend found [list register [group_name $inst] $end]
        }
        block {
          lappend found [list block [$inst getName] $end]
        }
        tie {
          lappend found [list tie [$inst getName] $end]
        }
        antenna - clock_gate {
        }
        default {
          foreach iterm [$inst getITerms] {
            set next [$iterm getNet]
            if {$next eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
              continue
            }
            if {($direction eq "forward" && [$iterm isOutputSignal]) ||
                ($direction eq "backward" && [$iterm isInputSignal])} {
              lappend queue $next
            }
          }
        }
      }
    }
  }
  return $found
}

# lane: the registers behind each port of the buses
if {$level eq "emi_lane"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {![regexp {^(smp|res|cfg)_|^rst_n$} $name] || $net eq "NULL"} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    set groups {}
    foreach station [cone $net $direction] {
      lassign $station kind group
      if {$kind in {register block}} {
        dict set groups $group 1
      }
    }
    # a port that reaches the whole lane, such as its reset, is named by the count of its groups
    set names [lsort [dict keys $groups]]
    if {[llength $names] > 6} {
      set names [list "[llength $names] register groups"]
    }
    puts $output "$name\t[join $names \t]"
  }
  close $output
  exit 0
}

# design, libraries and parasitics, in the order of sign-off, with the constraints behind the clock tree
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the parasitics must come from this database: every routed net is in them
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stale {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  # an open output, such as a spare cell's, carries no net and no parasitics
  if {$object ne "" && [string first / $name] >= 0 && [[sta::sta_to_db_pin $object] getNet] eq "NULL"} {
    continue
  }
  set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
  if {$net eq "" || [[sta::sta_to_db_net $net] getWire] ne "NULL"} {
    lappend stale $name
  }
}
if {[llength $stale] > 0} {
  puts "FAIL $::env(SPEF) misses [llength $stale] routed nets of the database, such as [lrange $stale 0 2]"
  exit 1
}

set lane_stations {}
set stations_file [open $::env(LANE_STATIONS)]
foreach line [split [read $stations_file] "\n"] {
  if {$line ne ""} {
    set groups [lassign [split $line "\t"] port]
    dict set lane_stations $port $groups
  }
}
close $stations_file

# lanes from west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emi_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4} {
  puts "FAIL found [llength $lanes] lanes, not 4"
  exit 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the nets and repeaters of a hop from a pin, through buffers, inverters and delay cells only; the far
# ends go to the variable that ends names
proc walk {iterm direction ends_name nets_name repeaters_name} {
  upvar $ends_name ends $nets_name nets $repeaters_name repeaters
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    if {$direction eq "backward"} {
      set terms [list [driver $net]]
    } else {
      set terms {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && $load ne $iterm} {
          lappend terms $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend terms $bterm
      }
    }
    foreach term $terms {
      if {$term eq ""} {
        lappend ends none
        continue
      }
      if {![is_iterm $term]} {
        lappend ends $term
        continue
      }
      set inst [$term getInst]
      set kind [role $inst]
      if {$kind eq "antenna"} {
        continue
      }
      if {$kind in {repeater delay}} {
        lappend repeaters $inst
        if {$direction eq "backward"} {
          lappend queue [[first_input $inst] getNet]
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
        continue
      }
      lappend ends $term
    }
  }
}

# wire length by layer, in um, and the vias, of a list of nets
proc wires {nets} {
  set lengths {}
  set vias 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        incr vias
        continue
      }
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  list $lengths $vias
}

# the shape of one net across a channel: its layers, its vias and the largest distance of its centre line
# from the height of the pin
proc crossing {net pin_y} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0 0]
  }
  set layers {}
  set vias 0
  set offset 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    dict set layers [[$shape getTechLayer] getName] 1
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    if {$dx >= $dy} {
      set low [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set high $low
    } else {
      set low [expr {[$shape yMin] + $dx / 2}]
      set high [expr {[$shape yMax] - $dx / 2}]
    }
    set offset [expr {max($offset, abs($low - $pin_y), abs($high - $pin_y))}]
  }
  list [dict keys $layers] $vias $offset
}

# distance of a pin's centre from the nearest routing track of the top on the pin's own layer
proc off_track {iterm} {
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL"} {
        set layer [$geometry getTechLayer]
      }
    }
  }
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$layer eq "" || $grid eq "NULL"} {
    return ""
  }
  set tracks [$grid getGridY]
  set start [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $start}]
  set off [expr {($y - $start) % $pitch}]
  return [expr {min($off, $pitch - $off)}]
}

# worst slack of the paths through the hop's pins, with the ends of that path
proc worst {side option objects} {
  if {[llength $objects] == 0} {
    return {}
  }
  set best {}
  foreach end [find_timing_paths $option $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $best
}

proc label {station} {
  lassign $station kind name term
  if {$kind eq "block"} {
    set inst [$term getInst]
    set port [[$term getMTerm] getName]
    if {[[$inst getMaster] getName] eq "emi_lane"} {
      if {[dict exists $::lane_stations $port] && [dict get $::lane_stations $port] ne ""} {
        return [lmap group [dict get $::lane_stations $port] {string cat "[$inst getName]/" $group}]
      }
      return [list "[$inst getName]/$port"]
    }
  }
  return [list $name]
}

proc stations {list} {
  set names {}
  set ports {}
  foreach station $list {
    if {[lindex $station 0] eq "port"} {
      dict set ports [lindex $station 1] 1
    } elseif {[lindex $station 0] ne "tie"} {
      foreach name [label $station] {
        dict set names $name 1
      }
    }
  }
  if {[dict size $names] == 0 && [dict size $ports] > 0} {
    regsub -all {\[[0-9]+\]} [dict keys $ports] "" bare
    return [lmap name [lsort -unique $bare] {string cat "port " $name}]
  }
  lsort [dict keys $names]
}

proc decimal {value digits} {
  if {$value eq ""} {
    return ""
  }
  format %.${digits}f $value
}

proc clean {text} {
  string map {\t " " \n " "} $text
}

# whether a net comes from an input port through repeaters only
proc from_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set term [driver $net]
    if {$term eq ""} {
      return 0
    }
    if {![is_iterm $term]} {
      return 1
    }
    set inst [$term getInst]
    if {[role $inst] ni {repeater delay}} {
      return 0
    }
    set net [[first_input $inst] getNet]
  }
  return 0
}

proc station_of {term} {
  if {![is_iterm $term]} {
    return [list port [$term getName] $term]
  }
  set inst [$term getInst]
  set kind [role $inst]
  if {$kind eq "register"} {
    return [list register [group_name $inst] $term]
  }
  return [list $kind [$inst getName] $term]
}

proc term_name {term} {
  expr {[is_iterm $term] ? [pin_name $term] : [$term getName]}
}

# one hop: the pins on its near side, the direction in which its wires leave them, the far end that each
# pin must meet (a lane pin, or "top" for the top's own cells and ports), and whether it crosses a channel
set hops {}
proc hop {bus order from to slot pins direction expect {channel 0}} {
  lappend ::hops [list $bus $order $from $to $slot $pins $direction $expect $channel]
}

# lane pins by bus and slot, as the interface names them
set width_stream 31
set width_result 64
foreach inst $lanes {
  set index [lsearch -exact $lanes $inst]
  set lane [$inst getName]
  set west [expr {$index == 0 ? "top" : [[lindex $lanes [expr {$index - 1}]] getName]}]
  set groups {}
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[regexp {^(smp_in|res_out_data)\[([0-9]+)\]$} $port -> bus bit]} {
      set width [expr {$bus eq "smp_in" ? $width_stream : $width_result}]
      set slot [expr {$bit / $width}]
      set group [expr {$bus eq "smp_in" ? "stream" : "result"}]
      set far [expr {$bus eq "smp_in" ? "smp_out\[$bit\]" : "res_in_data\[$bit\]"}]
    } elseif {[regexp {^res_out_(valid|ack)\[([0-9]+)\]$} $port -> kind slot]} {
      set group [expr {$kind eq "valid" ? "result" : "acknowledge"}]
      set far "res_in_$kind\[$slot\]"
    } elseif {[regexp {^cfg_in_(.*)$} $port -> rest]} {
      set group configuration
      set slot 0
      set far "cfg_out_$rest"
    } else {
      continue
    }
    dict lappend groups [list $group $slot] [list $iterm "$west/$far"]
  }
  dict for {key members} $groups {
    lassign $key group slot
    set carried [expr {$index + $slot}]
    if {$group eq "configuration"} {
      set name configuration
    } elseif {$carried <= 3} {
      set name "$group $carried"
    } else {
      set name "$group, idle"
    }
    set pins [lmap member $members {lindex $member 0}]
    if {$index == 0} {
      set expect [lrepeat [llength $pins] top]
    } else {
      set expect [lmap member $members {lindex $member 1}]
    }
    if {$group eq "result"} {
      # results run west, so the hop leaves this lane's west pins
      hop $name [expr {9 - $index}] $lane $west $slot $pins forward $expect [expr {$index > 0}]
    } else {
      hop $name [expr {$index + 2}] $west $lane $slot $pins backward $expect [expr {$index > 0}]
    }
  }
  hop clock 1 port $lane 0 [list [$inst findITerm clk]] backward top
  hop "scan enable" 1 port $lane 0 [list [$inst findITerm scan_en]] backward top

  # reset: the long run to the station below the lane, then the station's gate to the lane's pin
  set reset [$inst findITerm rst_n]
  foreach station [cone [$reset getNet] backward] {
    lassign $station kind name term
    if {$kind eq "register"} {
      hop reset 1 top "$lane station" 0 [list [[$term getInst] findITerm D]] backward top
    }
  }
  hop reset 2 "$lane station" $lane 0 [list $reset] backward top
}

# each stream from its ports to the input registers at the west edge
for {set stream 0} {$stream < 4} {incr stream} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match "smp${stream}_*" [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  hop "stream $stream" 0 port top 0 $ports forward [lrepeat [llength $ports] top]
}

puts $output [join {bus order from to slot bits found tied missing nets lengths vias repeaters delay_cells start end
  straight jogged one_layer detoured offset_um channel_layers pin_off_track_um setup_slack setup_path hold_slack
  hold_path arrival} "\t"]
foreach entry $hops {
  lassign $entry bus order from to slot pins direction expect channel
  set idle [string match "*idle" $bus]
  set nets {}
  set repeaters {}
  set starts {}
  set finishes {}
  set found 0
  set tied 0
  set missing {}
  set timed {}
  set through -through
  set straight 0
  set jogged 0
  set jog 0
  set pin_off 0
  set one_layer 0
  set detoured 0
  set channel_layers {}
  foreach pin $pins wanted $expect {
    set ends {}
    set hop_nets {}
    set net [$pin getNet]
    if {![is_iterm $pin]} {
      set through -from
    }
    if {$net ne "NULL"} {
      walk $pin $direction ends hop_nets repeaters
    }
    set met 0
    set is_tied 0
    set at_gate 0
    foreach end $ends {
      if {$end eq "none"} {
        continue
      }
      if {![is_iterm $end]} {
        set met [expr {$met || $wanted eq "top"}]
        continue
      }
      set inst [$end getInst]
      if {[role $inst] eq "tie"} {
        set is_tied 1
      } elseif {[[$inst getMaster] getName] eq "emi_lane"} {
        set met [expr {$met || [pin_name $end] eq $wanted}]
      } elseif {$wanted eq "top"} {
        set met 1
        set at_gate [expr {$at_gate || [role $inst] eq "logic"}]
      }
    }
    if {$is_tied && $wanted eq "top"} {
      # a bit that the top holds constant
      incr found
      incr tied
      continue
    }
    if {!$met} {
      if {!$idle} {
        lappend missing [term_name $pin]
      }
      continue
    }
    incr found
    lappend timed [term_name $pin]
    set nets [concat $nets $hop_nets]

    # stations at both ends; where the wire ends at a gate, the nets up to the register count too
    set visited {}
    set far_stations [cone $net $direction visited]
    if {$direction eq "backward" && $at_gate} {
      foreach other $visited {
        if {![from_port $other]} {
          lappend nets $other
        }
      }
    }
    set near_stations [list [station_of $pin]]
    if {$direction eq "backward"} {
      set starts [concat $starts $far_stations]
      set finishes [concat $finishes $near_stations]
    } else {
      set starts [concat $starts $near_stations]
      set finishes [concat $finishes $far_stations]
    }

    # the wire across the channel
    if {$channel} {
      set box [$pin getBBox]
      lassign [crossing $net [expr {([$box yMin] + [$box yMax]) / 2}]] layers vias offset
      foreach layer $layers {
        dict set channel_layers $layer 1
      }
      if {[llength $hop_nets] > 1} {
        incr detoured
        incr jogged
      } elseif {[llength $layers] == 1 && $vias == 0 && $offset == 0} {
        incr one_layer
        incr straight
      } else {
        incr one_layer [expr {[llength $layers] == 1 && $vias == 0}]
        incr jogged
        set jog [expr {max($jog, $offset)}]
      }
      set off [off_track $pin]
      if {$off ne ""} {
        set pin_off [expr {max($pin_off, $off)}]
      }
    }
  }
  if {$found == 0 && $missing eq ""} {
    # a slot that the interface leaves unused here
    continue
  }
  set nets [lsort -unique $nets]
  lassign [wires $nets] lengths vias
  set length_text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend length_text "$layer:[format %.1f [expr {double([dict get $lengths $layer]) / $dbu}]]"
  }
  set repeaters [lsort -unique $repeaters]
  set delay_cells 0
  foreach inst $repeaters {
    if {[role $inst] eq "delay"} {
      incr delay_cells
    }
  }

  # timing of the paths through the hop
  set setup {}
  set hold {}
  set arrival {}
  if {[llength $timed] > 0} {
    set objects [expr {$through eq "-from" ? [get_ports $timed] : [get_pins $timed]}]
    if {[llength $objects] != [llength $timed]} {
      puts "FAIL hop $bus $from to $to: [llength $timed] pins, [llength $objects] found by the timer"
      exit 1
    }
    if {$bus eq "clock"} {
      with_output_to_variable text {report_arrival -digits 4 [lindex $objects 0]}
      if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        set arrival [format %.3f [expr {($early + $late) / 2}]]
      }
    } else {
      set setup [worst max $through $objects]
      set hold [worst min $through $objects]
    }
  }

  if {!$channel} {
    lassign {"" "" "" "" "" "" ""} straight jogged one_layer detoured jog pin_off
  } else {
    set jog [decimal [expr {double($jog) / $dbu}] 2]
    set pin_off [decimal [expr {double($pin_off) / $dbu}] 2]
  }
  set fields [list $bus $order $from $to $slot [llength $pins] $found $tied [join $missing " "] \
    [llength $nets] [join $length_text " "] $vias [llength $repeaters] $delay_cells \
    [join [stations $starts] ", "] [join [stations $finishes] ", "] \
    $straight $jogged $one_layer $detoured $jog [join [lsort [dict keys $channel_layers]] " "] $pin_off \
    [decimal [lindex $setup 0] 3] [join [lrange $setup 1 2] " to "] \
    [decimal [lindex $hold 0] 3] [join [lrange $hold 1 2] " to "] $arrival]
  puts $output [join [lmap field $fields {clean $field}] "\t"]
}
close $output
