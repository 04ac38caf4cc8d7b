set faults 0
proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

# design and views
read_db $::env(ODB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
# behind the clock tree the port delays count from the mean clock arrival, and the clocks are propagated
set stage_kind $::env(STAGE_KIND)
set ::clock_tree_built [expr {$stage_kind in {clock global_route routed}}]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage_kind eq "routed"} {
  set spef [file rootname $::env(ODB)].check.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {$stage_kind eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# constraints
# every endpoint is timed; names that match nothing show as warnings of the SDC reader, which the
# make rule counts in this log
check_setup -verbose

# macros: placed, inside the die, on the manufacturing grid and apart from each other
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "macro $name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin of every instance is on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 10} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fault "$open_supplies supply pins are on no supply net"
}
# before detailed placement the cells stand off the rows, so only the grid itself is checked, and the
# placement is not judged
set legal [expr {$stage_kind ne "global"}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set options [expr {$legal ? {-fed_at_ports} : {-fed_at_ports -floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} why]} {
      fault "supply net [$net getName]: $why"
    }
  }
}

# placement of the cells
if {$legal && [catch {check_placement -verbose} why]} {
  fault "placement: $why"
}

# figures for the run table
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {BLOCK CORE_SPACER}} {
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts "FIGURE cells $cell_count"
puts "FIGURE cell_area_um2 [format %.0f $cell_area]"
puts "FIGURE setup_wns [format %.3f [expr {min(0.0, [sta::worst_slack -max -corner slow])}]]"
puts "FIGURE setup_worst [format %.3f [sta::worst_slack -max -corner slow]]"
puts "FIGURE setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts "FIGURE hold_worst_slow [format %.3f [sta::worst_slack -min -corner slow]]"
puts "FIGURE hold_worst_fast [format %.3f [sta::worst_slack -min -corner fast]]"
if {$::clock_tree_built} {
  # insertion delay from the clock port to registers, memories and hardened blocks, midway between early
  # and late, and the spread within each group
  foreach corner {slow fast} {
    set times {registers {} memories {} blocks {}}
    foreach pin [concat [all_registers -clock_pins] [get_pins *u_macro/*_CLK]] {
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        continue
      }
      set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
      set group registers
      if {[$master getType] eq "BLOCK"} {
        set group [expr {[string match RM_IHPSG13_* [$master getName]] ? "memories" : "blocks"}]
      }
      dict lappend times $group [expr {($early + $late) / 2}]
    }
    dict for {group values} $times {
      if {[llength $values] > 0} {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts "FIGURE latency_${group}_${corner} [format %.3f $low] to [format %.3f $high], mean [format %.3f $mean],\
          spread [format %.3f [expr {$high - $low}]]"
      }
    }
  }
  report_clock_skew
  report_clock_latency
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -digits 3

if {$faults > 0} {
  puts "CHECK FAIL: $faults faults"
  exit 1
}
puts "CHECK PASS"
