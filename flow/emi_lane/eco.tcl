# setup repair of the routed lane against metal fill
# fill is drawn after the layout is finished, and extracted with it as grounded metal it adds about 11% to
# every net's capacitance and 16 to 18% to the clock nets' (run fill-2); the lane's last repair therefore
# reads the extraction that sign-off makes, with the slow corner's capacitance raised by FILL_ALLOWANCE, and
# keeps hold against the fast corner's extraction without fill, where fill only helps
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
set raw $::env(ECO_REPORT_DIR)/lane.spef.raw
write_spef $raw
foreach {cut ohms} $kept {
  $cut setResistance $ohms
}
set file [open $raw]
set text [read $file]
close $file
set fill_allowance 1.15
foreach {corner scale} [list slow [expr {$::env(CAP_SCALE) * $fill_allowance}] fast $::env(FAST_CAP_SCALE)] {
  set scaled $text
  if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 964 "the extracted parasitics have no capacitance unit of 1 PF"
  }
  set spef $::env(ECO_REPORT_DIR)/lane_$corner.spef
  set file [open $spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $spef
  file delete $spef
}
unset text scaled
file delete $raw
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# cells before the repair, to find what it sized or added
set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# sizing and new buffers only: no cell moves, no buffer taken out, no pins swapped, no logic rebuilt and no
# gates copied, so that every change stays on the nets of the cells it touches
repair_timing -setup -setup_margin 0.05 -skip_cell_moves -skip_placing_again -skip_buffer_removal -skip_pin_swap \
  -skip_remap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set sized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)]} {
    if {$master_before($name) eq [[$inst getMaster] getName]} {
      continue
    }
    incr sized
  } else {
    incr added
  }
  lappend ::eco_insts $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend ::eco_nets [$net getName]
    }
  }
}
utl::info FLW 974 "fill allowance repair: $sized cells sized, $added cells added"
