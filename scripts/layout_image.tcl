# picture of a finished layout, read from its DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the picture covers the die exactly, so that a pixel maps back to the layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set resolution [expr {double([$die dx]) / $dbu / $::env(WIDTH)}]

# spare clusters: the box around each cluster's cells, in pixels from the picture's top left corner
array set cluster_box {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  if {[info exists cluster_box($cluster)]} {
    lassign $cluster_box($cluster) x0 y0 x1 y1
    set cluster_box($cluster) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set cluster_box($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set marks [open $::env(MARKS) w]
foreach cluster [lsort [array names cluster_box]] {
  lassign $cluster_box($cluster) x0 y0 x1 y1
  set scale [expr {1.0 / $dbu / $resolution}]
  puts $marks [format "%s %d %d %d %d" $cluster [expr {int(($x0 - [$die xMin]) * $scale)}] \
    [expr {int(([$die yMax] - $y1) * $scale)}] [expr {int(ceil(($x1 - [$die xMin]) * $scale))}] \
    [expr {int(ceil(([$die yMax] - $y0) * $scale))}]]
}
close $marks

# cells, clock nets and macros, without fill, signal wires and routing grid
save_image -resolution $resolution \
  -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE)
