# picture of the part of a layout that a metal change touched: the spare cells that it used and the
# registers that they connect to, read from its DEF, with each used spare boxed
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the used spares, from the ECO's report
set used {}
set report [open $::env(PATCH)]
while {[gets $report line] >= 0} {
  if {[regexp {^\S+\s+\S+\s+(spare_\S+)} $line -> name]} {
    lappend used $name
  }
}
close $report
if {[llength $used] == 0} {
  error "no spare cells in $::env(PATCH)"
}

# the area round them
set boxes {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lappend boxes [$inst getBBox]
}
set margin [expr {40 * $dbu}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
set resolution [expr {double($x1 - $x0) / $dbu / $::env(WIDTH)}]
set scale [expr {1.0 / $dbu / $resolution}]

set marks [open $::env(MARKS) w]
foreach name $used box $boxes {
  puts $marks [format "%s %d %d %d %d" $name [expr {int(([$box xMin] - $x0) * $scale)}] \
    [expr {int(($y1 - [$box yMax]) * $scale)}] [expr {int(ceil(([$box xMax] - $x0) * $scale))}] \
    [expr {int(ceil(($y1 - [$box yMin]) * $scale))}]]
}
close $marks

# the nets that the change routed again, highlighted over the cells
set nets [open $::env(NETS)]
while {[gets $nets name] >= 0} {
  select -type Net -name $name -highlight 0
}
close $nets

save_image -resolution $resolution \
  -area [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE)
