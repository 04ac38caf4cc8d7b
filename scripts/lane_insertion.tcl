foreach name {LANE_DB VIA_RESISTANCE RULES LIBS SDC CAP_SCALE SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAULT $name is not set"
    exit 2
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)

# extraction as sign-off reads the slow corner
# the platform's RC script sets the vias to a tenth of the kit's resistance, and the database keeps that,
# so each cut layer takes the technology LEF's value again (VIA_RESISTANCE); the wires then get the slow
# corner's share of extra capacitance through the unit of the written parasitics
foreach {layer ohms} $::env(VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF).raw
set file [open $::env(SPEF).raw]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
  puts "FAULT the written parasitics have no capacitance unit of 1 PF"
  exit 2
}
set file [open $::env(SPEF) w]
puts -nonewline $file $text
close $file
unset text
file delete $::env(SPEF).raw
read_spef $::env(SPEF)

# functional constraints without the drivers, so that the clock port takes the slew that is set
set file [open $::env(SDC)]
set text [read $file]
close $file
set file [open $::env(SPEF).sdc w]
puts $file [join [lsearch -all -inline -not [split $text \n] {*set_driving_cell*}] \n]
close $file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SPEF).sdc
set_propagated_clock [all_clocks]

# mean arrival at the register and memory clock pins, midway between early and late
proc mean_arrival {} {
  with_output_to_variable ignored {report_worst_slack -max}
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || abs($early) > 1e6} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    puts "FAULT no register sees an arrival of clk"
    exit 2
  }
  expr {$sum / $count}
}

set table {}
foreach slew {0.0 0.025 0.05 0.075 0.1 0.15 0.2 0.3} {
  set_input_transition $slew [get_ports clk]
  lappend table [format "%.3f %.4f" $slew [mean_arrival]]
}
set file [open $::env(OUT) w]
puts $file [join $table \n]
close $file

# the figure that sign-off reports, for comparison
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
puts [format "FIGURE lane_insertion_buf_8 %.4f" [mean_arrival]]
foreach row $table {
  puts "FIGURE lane_insertion_at_slew $row"
}
file delete $::env(SPEF) $::env(SPEF).sdc
