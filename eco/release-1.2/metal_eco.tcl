# metal-only change on the routed top: the patch's gates are taken from the spare clusters, the revision
# ties are swapped, and only the nets whose pins changed are routed again; no cell is added, moved or removed
read_db $::env(ECO_IN)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set report [open $::env(ECO_REPORT_DIR)/patch.txt w]

# instances by name without the escapes, and registers by their RTL names
array set instances {}
array set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set instances($name) $inst
  set cut [string first "\$" $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    set registers([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}
proc register {name} {
  if {![info exists ::registers($name)]} {
    utl::error FLW 980 "patch: no register $name"
  }
  return $::registers($name)
}
proc register_net {reference} {
  lassign [split $reference :] kind name
  set pin [dict get {Q Q D D R RESET_B} $kind]
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "patch: $reference has no net"
  }
  return $net
}
# a flip-flop's reset comes from the nearest reset net of the named register's module that has a load
# to spare, since the library allows eight
proc reset_net {reference inst} {
  set name [lindex [split $reference :] 1]
  set module [string range $name 0 [expr {[string last . $name] - 1}]]
  set reset [[[register $name] findITerm RESET_B] getNet]
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach register [array names ::registers $module.*] {
    set net [[$::registers($register) findITerm RESET_B] getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$reset getSigType]} {
      continue
    }
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads >= 8} {
      continue
    }
    lassign [center $::registers($register)] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 987 "patch: no reset net with a free load near [$inst getName]"
  }
  return $best
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares by cell, each with its cluster's tie-high net
array set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> cluster cell index] && ![string match tie_* $cell]} {
    lappend spares($cell) $inst
  }
}

# the nets as the patch found them, before any change
set touched {}
array set found {}
foreach gate $::patch_gates {
  lassign $gate name cell inputs output
  foreach {pin reference} $inputs {
    if {[string match ?:* $reference]} {
      set found($reference) [register_net $reference]
    }
  }
  if {$output ne ""} {
    set found($output) [register_net $output]
  }
}

# each gate goes to the nearest free spare of its cell, measured from the registers it reads and writes and
# the gates placed before it that it reads or feeds
array set consumers {}
foreach gate $::patch_gates {
  foreach {pin reference} [lindex $gate 2] {
    lappend consumers($reference) [lindex $gate 0]
  }
}
array set gate_inst {}
array set gate_net {}
set used {}
foreach gate $::patch_gates {
  lassign $gate name cell inputs output
  set points {}
  foreach {pin reference} [concat $inputs [list X $output]] {
    if {[string match ?:* $reference]} {
      lappend points [center [register [lindex [split $reference :] 1]]]
    } elseif {[info exists gate_inst($reference)]} {
      lappend points [center $gate_inst($reference)]
    }
  }
  if {[info exists consumers($name)]} {
    foreach consumer $consumers($name) {
      if {[info exists gate_inst($consumer)]} {
        lappend points [center $gate_inst($consumer)]
      }
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }
  set best ""
  set best_distance 0
  foreach spare $spares($cell) {
    lassign [center $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "patch: no free spare $cell for $name"
  }
  set spares($cell) [lsearch -all -inline -not -exact $spares($cell) $best]
  set gate_inst($name) $best
  lappend used $best
  puts $report [format "%-28s %-10s %-26s %8.1f um" $name $cell [$best getName] [expr {$best_distance / double($dbu)}]]
}

# a register's output moves to a net of its own, which keeps the scan path (the next register's SCD pin,
# directly or through buffers that feed only scan pins); the old net is then driven by the patch
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      return 0
    }
  }
  return 1
}
proc take_output {reference} {
  set inst [register [lindex [split $reference :] 1]]
  set q [$inst findITerm Q]
  set old [$q getNet]
  set own [odb::dbNet_create [ord::get_db_block] "[$old getName]_held"]
  $q disconnect
  $q connect $own
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set keep [expr {$pin eq "SCD"}]
    if {!$keep && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [scan_only [$out getNet]]} {
          set keep 1
        }
      }
    }
    if {$keep} {
      $iterm disconnect
      $iterm connect $own
      utl::info FLW 983 "patch: [$load getName]/$pin stays on [$inst getName]/Q"
    }
  }
  lappend ::touched $own
  return $own
}

# the router follows every connection changed from here on
global_route -start_incremental

# the gates' connections
foreach gate $::patch_gates {
  lassign $gate name cell inputs output
  set inst $gate_inst($name)
  $inst setDoNotTouch 0
  set cluster [lindex [split [$inst getName] _] 1]
  foreach {pin reference} $inputs {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      lappend touched $net
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  if {$output eq ""} {
    set gate_net($name) [odb::dbNet_create $block "eco_$name"]
  } elseif {[string match Q:* $output]} {
    set gate_net($name) $found($output)
  } else {
    set gate_net($name) [odb::dbNet_create $block "eco_$name"]
  }
  [$inst findITerm $output_pin] connect $gate_net($name)
  lappend touched $gate_net($name)
}
foreach gate $::patch_gates {
  lassign $gate name cell inputs output
  set inst $gate_inst($name)
  foreach {pin reference} $inputs {
    if {[string match R:* $reference]} {
      set net [reset_net $reference $inst]
    } elseif {[string match ?:* $reference]} {
      set net $found($reference)
    } elseif {$reference eq "high"} {
      set net [$block findNet "spare_[lindex [split [$inst getName] _] 1]_high"]
      $net setDoNotTouch 0
    } else {
      set net $gate_net($reference)
    }
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
}

# registers whose input or output the patch takes over
foreach gate $::patch_gates {
  lassign $gate name cell inputs output
  if {[string match D:* $output]} {
    set d [[register [lindex [split $output :] 1]] findITerm D]
    lappend touched [$d getNet]
    $d disconnect
    $d connect $gate_net($name)
  } elseif {[string match Q:* $output]} {
    set own [take_output $output]
    # the gate reads the register itself, not the net it now drives
    foreach {pin reference} $inputs {
      if {$reference eq $output} {
        set iterm [$gate_inst($name) findITerm $pin]
        $iterm disconnect
        $iterm connect $own
      }
    }
  }
}
foreach inst $used {
  $inst setDoNotTouch 1
}

# the revision ties
foreach bit $::patch_revision_bits {
  set high [$instances(u_control.u_port.u_revision.g_bit\[$bit\].u_tie_high) findITerm L_HI]
  set low [$instances(u_control.u_port.u_revision.g_bit\[$bit\].u_tie_low) findITerm L_LO]
  set high_net [$high getNet]
  set low_net [$low getNet]
  foreach iterm [list $high $low] net [list $high_net $low_net] {
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      lappend touched $net
    }
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
  }
  if {$low_net ne "NULL"} {
    $high connect $low_net
  }
  if {$high_net ne "NULL"} {
    $low connect $high_net
  }
  foreach iterm [list $high $low] {
    [$iterm getInst] setDoNotTouch 1
  }
  set names [lmap net [list $high_net $low_net] {expr {$net eq "NULL" ? "open" : [$net getName]}}]
  puts $report "revision bit $bit: the high tie's net [lindex $names 0] and the low tie's net [lindex $names 1] swapped"
}
close $report

# routing again of every net whose pins changed
set nets {}
set listing [open $::env(ECO_REPORT_DIR)/nets.txt w]
foreach net [lsort -unique $touched] {
  lappend nets $net
  puts $listing [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $listing
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/metal_eco_drc.rpt -verbose 0
set violations [check_antennas]
if {![design_is_routed]} {
  utl::error FLW 984 "the metal change left unrouted nets"
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 985 "the metal change added or removed cells"
}
utl::info FLW 986 "metal change: [llength $used] spare gates used, [llength $::patch_revision_bits] revision bits, [llength $nets] nets routed again, $violations antenna violations"
write_db $::env(ECO_OUT)
