# extraction of the routed top as sign-off reads the slow corner
# it comes ahead of every edit, since the router's wires no longer fit a net that an edit has changed; the
# platform's RC script sets the vias to a tenth of the kit's resistance, so each cut layer takes the
# technology LEF's value for the extraction and gets its own back after it
if {[llength $::env(VIA_RESISTANCE)] == 0} {
  utl::error FLW 966 "no via resistance of the kit was given"
}
set tech [ord::get_db_tech]
set kept {}
foreach {layer ohms} $::env(VIA_RESISTANCE) {
  set cut [$tech findLayer $layer]
  lappend kept $cut [$cut getResistance]
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(ECO_REPORT_DIR)/balance_slow.spef
write_spef $spef.raw
foreach {cut ohms} $kept {
  $cut setResistance $ohms
}
set file [open $spef.raw]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
  utl::error FLW 964 "the extracted parasitics have no capacitance unit of 1 PF"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text
read_spef -corner slow $spef
file delete $spef.raw $spef

# the two halves of the trunk on extracted wires
# the router can step one half's branch round the via stacks of the corridor's straps, which clocks its two
# lanes up to 0.1 ns late; each lane of the early half then gets a buffer in front of its tap, sized to the
# cell that brings its clk pin closest to the late half's mean, and kept only where it brings it closer
source [file join [file dirname [info script]] clock_arrival.tcl]
proc lane_pin {index} {
  get_pins u_lane$index/clk
}
set pin_times [lmap index {0 1 2 3} {arrival [lane_pin $index]}]
set west_mean [mean [lrange $pin_times 0 1]]
set east_mean [mean [lrange $pin_times 2 3]]
if {$west_mean < $east_mean} {
  set early {0 1}
  set late_mean $east_mean
} else {
  set early {2 3}
  set late_mean $west_mean
}
set tap_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tap_trims {}
foreach index $early {
  set pin [lane_pin $index]
  set gap [expr {$late_mean - [arrival $pin]}]
  set tap_name [get_full_name [get_cells clk_tap_u_lane$index*]]
  set tap [$block findInst $tap_name]
  set location [lmap value [$tap getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
  set feed [get_nets -of_objects [get_pins $tap_name/A]]
  unset_dont_touch $feed
  unset_dont_touch [get_cells $tap_name]
  set trim [insert_buffer -buffer_cell [lindex $tap_cells 0] -load_pins $tap_name/A -location $location \
    -buffer_name clk_tap_trim -net_name clk_tap_trim_net]
  set best ""
  foreach cell $tap_cells {
    replace_cell $trim $cell
    set left [expr {$late_mean - [arrival $pin]}]
    if {$best eq "" || abs($left) < abs($best_left)} {
      set best $cell
      set best_left $left
    }
  }
  if {abs($best_left) >= abs($gap)} {
    remove_buffers [list $trim]
    set feed [get_nets -of_objects [get_pins $tap_name/A]]
    set_dont_touch $feed
    set_dont_touch [get_cells $tap_name]
    lappend ::eco_nets [get_full_name $feed]
    continue
  }
  replace_cell $trim $best
  set_dont_touch $feed
  set_dont_touch [get_cells $tap_name]
  set_dont_touch $trim
  lappend tap_trims [get_full_name $trim]
}
utl::info FLW 967 "trunk halves on extracted wires: lane clk pins at [lmap time $pin_times {format %.3f $time}] ns,\
  [lmap index {0 1 2 3} {format %.3f [arrival [lane_pin $index]]}] ns after [llength $tap_trims] tap buffers\
  ([lmap name $tap_trims {get_property [get_cells $name] ref_name}])"
foreach name $tap_trims {
  set inst [$block findInst $name]
  lappend ::eco_insts $name
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ::eco_nets [[$iterm getNet] getName]
    }
  }
}

# the top's branch against the lanes on extracted wires
# the clock step balanced on placement estimates; buffers in front of the branch take up what is left,
# each sized to the cell that brings the top's mean arrival closest to the lanes', and a buffer that
# brings it no closer is taken out again
set target [lane_mean]
set start [top_mean]
set gap [expr {$target - $start}]
set location [lmap value [[$block findInst clk_top] getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trims {}
while {$gap > 0 && [llength $trims] < 8} {
  set feed [get_nets -of_objects [get_pins clk_top/A]]
  unset_dont_touch $feed
  set trim [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins clk_top/A -location $location \
    -buffer_name clk_trim -net_name clk_trim_net]
  set best ""
  foreach cell $trim_cells {
    replace_cell $trim $cell
    set left [expr {$target - [top_mean]}]
    if {$best eq "" || abs($left) < abs($best_left)} {
      set best $cell
      set best_left $left
    }
  }
  if {abs($best_left) >= abs($gap)} {
    remove_buffers [list $trim]
    set feed [get_nets -of_objects [get_pins clk_top/A]]
    set_dont_touch $feed
    lappend ::eco_nets [get_full_name $feed]
    break
  }
  replace_cell $trim $best
  set_dont_touch $feed
  set_dont_touch $trim
  lappend trims [get_full_name $trim]
  set gap $best_left
}
set end [top_mean]
utl::info FLW 965 "clock balance on extracted wires: lanes' registers at [format %.3f $target] ns\
  (lane pins at [format %.3f $::lane_slew] ns slew), the top's at [format %.3f $start] ns,\
  [format %.3f $end] ns after [llength $trims] buffers ([lmap name $trims {get_property [get_cells $name] ref_name}])"
foreach name $trims {
  set inst [$block findInst $name]
  lappend ::eco_insts $name
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ::eco_nets [[$iterm getNet] getName]
    }
  }
}

# rst_n: the port meets the reset synchronizer's two flops with no cell between, since the flow's port
# buffering leaves this input out; a buffer beside the port takes the wire to the flops
set rst_buffer [insert_buffer -net rst_n -buffer_cell sg13g2_buf_2 -location {30 60} \
  -buffer_name rst_n_port_buf -net_name rst_n_port]
set rst_buffer [$block findInst [get_full_name $rst_buffer]]
lappend ::eco_insts [$rst_buffer getName]
foreach iterm [$rst_buffer getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ::eco_nets [[$iterm getNet] getName]
  }
}
