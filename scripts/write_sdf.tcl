# both levels come in through the flat timing's loader; the lane alone has a loader of its own below
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {emi_lane emi_scan}} {
  puts "FAULT LEVEL is not emi_lane or emi_scan"
  exit 2
}
set level $::env(LEVEL)
if {![info exists ::env(SDF)] || $::env(SDF) eq ""} {
  puts "FAULT SDF is not set"
  exit 2
}

if {$level eq "emi_scan"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  set faults 0
  proc fault {text} {
    puts "FAULT $text"
    incr ::faults
  }
  foreach name {CORNER LIBS LANE_NETLIST LANE_SPEF SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAULT $name is not set"
      exit 2
    }
  }
  set corner $::env(CORNER)
  foreach file [concat $::env(LIBS) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(SDC)] {
    if {![file readable $file]} {
      puts "FAULT missing file $file"
      exit 2
    }
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(LANE_NETLIST)
  link_design emi_lane
  read_spef $::env(LANE_SPEF)

  # a net with loads but no parasitics means that netlist and parasitics come from different layouts;
  # the lane's own antenna diodes at its ports only draw warnings, as in the flat timing
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare 0
  set partial 0
  set section bare
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match Found* $name]} {
      set section [expr {[string match *partially* $name] ? "partial" : "bare"}]
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {$section eq "partial"} {
      incr partial
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
      if {[get_property $pin direction] eq "input"} {
        incr bare
        break
      }
    }
  }
  if {$bare > 0} {
    fault "$bare nets with loads have no parasitics"
  }
  if {$partial > 0} {
    fault "$partial nets lack some of their pins in the parasitics"
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
if {$faults > 0} {
  puts "FAULT the delays were not written"
  exit 2
}

# the simulation takes nominal delays: the constraints' OCV derates are for sign-off alone
unset_timing_derate

# mean register arrival of each clock, where the testbench counts its port budgets from
foreach clock {clk reg_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    puts "FIGURE ${level}_${corner}_${clock}_mean_arrival [format %.3f [mean_clock_arrival $clock]]"
  }
}

# arcs that the timer leaves out still need a delay in the file: the clear arcs of every flop, and arcs
# held by the constants of functional mode (scan_en) and by tie cells
write_sdf -divider . -digits 3 -compute_unused_arcs $::env(SDF)
puts "PASS ${level}_${corner}_sdf written to $::env(SDF)"
