set misses 0
set faults 0
proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}
proc judge {item met text} {
  if {$met} {
    puts "PASS $item $text"
  } else {
    puts "FAIL $item $text"
    incr ::misses
  }
}
proc finish {} {
  if {$::faults > 0} {
    puts "FAULT the check could not run in full"
    exit 2
  }
  exit [expr {$::misses > 0}]
}

# inputs
foreach name {MODE CORNER LIBS LANE_NETLIST TOP_NETLIST TOP_SPEF LANE_SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAULT $name is not set"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [concat $::env(LIBS) $::env(LANE_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    puts "FAULT missing file $file"
    exit 2
  }
}

# both levels, the lanes resolved to the lane's own netlist
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design emi_scan
set lanes [lsort [lmap cell [get_cells -filter "ref_name == emi_lane"] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
  puts "FAULT expected four instances of emi_lane, found [llength $lanes]"
  exit 2
}

# parasitics
# the netlists leave out the antenna diodes that extraction saw, so the reader warns of their pins (about
# 1 fF each); a net with loads that has no parasitics, or lacks some of its pins in them, means that the
# netlists and the parasitics come from different layouts
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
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
  if {![llength $driver]} {
    fault "no driver $name, which the parasitics report as unannotated"
    continue
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      if {[incr bare] <= 5} {
        puts "NOTE no parasitics on the net driven by $name"
      }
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

# constraints of the mode, as sign-off reads them behind the clock tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
