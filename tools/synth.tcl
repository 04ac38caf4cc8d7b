proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 3
  }
  return $::env($name)
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
set file_list [need SYNTH_FILE_LIST]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
file mkdir $out

# libraries: cells first, since the first one sets the units
read_liberty [need SYNTH_CELL_LIB]
foreach lib [need SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef [need SYNTH_TECH_LEF]
read_lef [need SYNTH_CELL_LEF]
foreach lef [need SYNTH_MACRO_LEFS] {
  read_lef $lef
}
set_thread_count [need SYNTH_THREADS]

# cells that layout owns or that scan replaces later
set_dont_use [need SYNTH_DONT_USE]
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# sources
set files {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend files $line
  }
}
close $channel
foreach box $blackboxes {
  read_rtl -blackbox $box
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top $top -unit_per_file -ignore_assertions -no_guesses {*}$parameters {*}$files
set_reset_inputs [need SYNTH_RESETS]

# registers keep their names and polarity for the register-by-register proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# clock gates with a test enable; the scan hook ties SCE to scan_en after the floorplan
set_clock_gating -cells sg13g2_slgcp_1 -min_bits [need SYNTH_GATE_MIN_BITS] -max_bits [need SYNTH_GATE_MAX_BITS]

read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

# the core clock is built with more setup uncertainty than the constraints give, so that the logic keeps
# room for the metal fill and the layout, which the estimate does not see
if {[get_clocks -quiet clk] ne ""} {
  set_clock_uncertainty -setup [need SYNTH_CLOCK_UNCERTAINTY] [get_clocks clk]
}

synthesize -effort [need SYNTH_EFFORT] -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
