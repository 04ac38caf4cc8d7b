# port buffers at their pins
# global placement and later repairs may pull a port's buffer deep into the block, and the wire between
# pin and buffer then loads the driver at the other level (a lane input with 700 um of wire behind its pin
# took the stream hop's driver over its capacitance limit); each buffer is put at its pin and kept there,
# at its size, so that the pin's load is the buffer and a short stub
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1} {
    continue
  }
  set inst [lindex $cells 0]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved $inst
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
utl::info FLW 955 "[llength $moved] port buffers kept at their pins"
