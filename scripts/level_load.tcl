# one level from sign-off's database, or both levels flat as the flat timing check reads them, with the
# parasitics of one corner and the constraints of one mode; the caller has set level (LEVEL) and checked its
# own settings. Shared by the timing with fill and the timing survey.
# the flat run reads both levels as the flat timing check does
if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  set faults 0
  proc fault {text} {
    puts "FAULT $text"
    incr ::faults
  }
  foreach name {LIBS ODB SPEF SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAULT $name is not set"
      exit 2
    }
  }
  set mode $::env(MODE)
  set corner $::env(CORNER)
  foreach file [concat $::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
      puts "FAULT missing file $file"
      exit 2
    }
  }

  # one level, from the database that sign-off times and extracts
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  if {[[ord::get_db_block] getName] ne $level} {
    puts "FAULT $::env(ODB) holds [[ord::get_db_block] getName], not $level"
    exit 2
  }

  # parasitics
  # they come from the same database, antenna diodes included, so every driver with loads must be
  # annotated; an empty or foreign file leaves most of them bare
  if {[catch {read_spef $::env(SPEF)} message]} {
    puts "FAULT $::env(SPEF) cannot be read: $message"
    exit 2
  }
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAULT cannot read the annotation report"
    exit 2
  }
  puts "FIGURE ${level}_annotation $bare unannotated, $partial partially unannotated drivers"
  if {$bare + $partial > 0} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set loaded 0
    foreach line [split $text \n] {
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
          if {[incr loaded] <= 5} {
            puts "NOTE no parasitics on the net driven by $name"
          }
          break
        }
      }
    }
    if {$loaded > 0} {
      fault "$loaded nets with loads lack parasitics"
    }
  }

  # constraints of the mode, as sign-off reads them behind the clock tree
  # the constraints ask for clock arrivals, after which the timer keeps each net's reduced model, so the
  # parasitics are read once more to reach the port loads set there
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
}

# the recovery, removal and clock gating checks count as sign-off counts them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
