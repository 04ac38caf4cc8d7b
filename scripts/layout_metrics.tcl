set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}
proc pass {text} {
  puts "PASS $text"
}
# a check that cannot run stops here and fails
proc missing {text} {
  puts "CHECK FAIL: $text"
  exit 1
}
proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

set check $::env(CHECK)
set level $::env(LEVEL)
if {$check ni {hold_buffers utilization}} {
  missing "unknown check $check"
}
if {![file exists $::env(ODB)]} {
  missing "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  missing "$::env(ODB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# cell areas, without fill, tap and decap cells
# hold buffers are the cells named hold<n>, which hold repair inserts whatever cell it picks, and every
# delay cell (sg13g2_dlygate*), because synthesis keeps them out and only hold repair sizes buffers up to
# them. A buffer sized up counts in full, which overstates the repair by the buffer that stood there before.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set sram_area [expr {$sram_area + [area_of $master]}]
    }
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] ||
      [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + [area_of $master]}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  missing "no standard cells in $::env(ODB)"
}

# figures of the lane, from the lane's own run of this script
proc lane_figure {name} {
  if {![info exists ::env(LANE_FIGURES)] || ![file exists $::env(LANE_FIGURES)]} {
    missing "the top needs the lane's figures (LANE_FIGURES)"
  }
  set channel [open $::env(LANE_FIGURES) r]
  set text [read $channel]
  close $channel
  if {![regexp -line "^FIGURE ${name}_emi_lane (\[0-9.eE+-\]+)\$" $text -> value]} {
    missing "no figure ${name}_emi_lane in $::env(LANE_FIGURES)"
  }
  return $value
}

# hold buffers against cell area, per level and over the top with its four lanes
if {$check eq "hold_buffers"} {
  set limit $::env(HOLD_BUFFER_LIMIT_PCT)
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts "FIGURE hold_buffers_$level $hold_count"
  figure hold_buffer_area_um2_$level $hold_area
  figure cell_area_um2_$level $cell_area
  puts [format "FIGURE hold_buffer_pct_%s %.2f" $level $share]
  set results [list hold_buffers_$level $hold_area $share]
  if {$level eq "emi_scan"} {
    set whole_hold [expr {$hold_area + 4 * [lane_figure hold_buffer_area_um2]}]
    set whole_cells [expr {$cell_area + 4 * [lane_figure cell_area_um2]}]
    set whole [expr {100.0 * $whole_hold / $whole_cells}]
    figure hold_buffer_area_um2 $whole_hold
    figure cell_area_um2 $whole_cells
    puts [format "FIGURE hold_buffer_pct %.2f" $whole]
    lappend results hold_buffers $whole_hold $whole
  }
  foreach {item area share} $results {
    set text [format "%s %.0f um2, %.2f%% of cell area" $item $area $share]
    if {$share < $limit} {
      pass "$text, under $limit%"
    } else {
      fault "$text, not under $limit%"
    }
  }
}

# utilization: synthesized cells and memories over the top's core, channels and corridor included
# synthesis counts its memories into its area, so they are taken off to give the cells
if {$check eq "utilization"} {
  set results $::env(SYNTH_RESULTS)
  if {![file exists $results]} {
    missing "no synthesis results $results"
  }
  set channel [open $results r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^area ([0-9.]+)$} $text -> synth_area]} {
    missing "no area in $results"
  }
  figure synth_cell_area_um2_$level [expr {$synth_area - $sram_area}]
  figure sram_area_um2_$level $sram_area
  figure placed_cell_area_um2_$level $cell_area
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$level eq "emi_lane"} {
    puts [format "FIGURE placed_utilization_pct_emi_lane %.2f" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
  }
  if {$level eq "emi_scan"} {
    set lane_srams [lane_figure sram_area_um2]
    set synthesized [expr {$synth_area + 4 * ([lane_figure synth_cell_area_um2] + $lane_srams)}]
    set placed [expr {$cell_area + $sram_area + 4 * ([lane_figure placed_cell_area_um2] + $lane_srams)}]
    set utilization [expr {100.0 * $synthesized / $core_area}]
    figure core_area_um2 $core_area
    figure content_um2 $synthesized
    puts [format "FIGURE utilization_pct %.2f" $utilization]
    puts [format "FIGURE placed_utilization_pct %.2f" [expr {100.0 * $placed / $core_area}]]

    set target $::env(UTILIZATION_TARGET_PCT)
    set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
    set text [format "utilization %.2f%% against %s%%" $utilization $target]
    if {abs($utilization - $target) <= $tolerance} {
      pass "$text, within $tolerance points"
    } else {
      fault "$text, more than $tolerance points off"
    }
  }
}

if {$faults > 0} {
  puts "CHECK FAIL: $faults faults"
  exit 1
}
puts "CHECK PASS"
