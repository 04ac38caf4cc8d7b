proc fault {text} {
  puts "FAULT $text"
  exit 2
}

foreach name {ODB VIA_RESISTANCE RULES OUT_DIR CORNER_SCALES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fault "$name is not set"
  }
}
set fill [expr {[info exists ::env(FILL)] ? $::env(FILL) : ""}]
foreach file [concat $::env(ODB) $::env(RULES) $fill] {
  if {![file readable $file]} {
    fault "missing file $file"
  }
}
file mkdir $::env(OUT_DIR)

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# cut resistances
# each cut layer takes the technology LEF's value, as sign-off sets it before it extracts; a database that
# the flow wrote holds a tenth of it
foreach {layer ohms} $::env(VIA_RESISTANCE) {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    fault "no cut layer $layer in the database"
  }
  $cut setResistance $ohms
}

# fill as grounded metal
# each fill rectangle becomes a special wire of VSS, which the extraction takes as a grounded neighbour;
# fill drawn as DEF FILLS would be passed over. Floating fill loads a wire through its other neighbours in
# series, so grounded fill is the upper bound for setup, and the extraction without fill the lower bound for
# hold. The islands would break the supply grid's connectivity, so the database is never written back.
if {$fill ne ""} {
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} {
    fault "no net VSS in $::env(ODB)"
  }
  set swire [odb::dbSWire_create $ground ROUTED]
  set file [open $fill]
  set units ""
  set count 0
  set layers {}
  while {[gets $file line] >= 0} {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "UNITS"} {
      set units [lindex $words 1]
      continue
    }
    if {[llength $words] != 5} {
      fault "unreadable line in $fill: $line"
    }
    lassign $words name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        fault "no layer $name in the database"
      }
      dict set layers $name $layer
      dict set shapes $name 0
    }
    odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    dict incr shapes $name
    incr count
  }
  close $file
  if {$units ne [$block getDbUnitsPerMicron]} {
    fault "$fill is in [expr {$units eq {} ? {unknown units} : "$units units"}] per um, the database in [$block getDbUnitsPerMicron]"
  }
  if {$count == 0} {
    fault "$fill holds no fill"
  }
  dict for {name number} $shapes {
    puts "FIGURE fill_rectangles_$name $number"
  }
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
set raw [file join $::env(OUT_DIR) raw.spef]
write_spef $raw

# corners
# sign-off writes one extraction three times and scales the capacitance of each corner through the unit
# in the header alone; resistance is the same at every corner
proc write_corner {raw spef scale} {
  set in [open $raw]
  set out [open $spef.new w]
  set found 0
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $out "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $out $line
    if {[string match *NAME_MAP* $line]} {
      break
    }
  }
  if {!$found} {
    close $in
    close $out
    fault "$raw has no capacitance unit of 1 PF in its header"
  }
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
  file rename -force $spef.new $spef
}
foreach {corner scale} $::env(CORNER_SCALES) {
  write_corner $raw [file join $::env(OUT_DIR) $corner.spef] $scale
}
file delete $raw
