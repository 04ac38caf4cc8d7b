# antenna diodes at the inputs
# the lane's abstract gives each input pin its inner wire and gate, and an input with a long inner Metal4
# run breaks the antenna rule at the top once the top's wire is added to it; a diode on every input net,
# at its pin, keeps the rule whatever the top adds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set width [$diode getWidth]
set height [$diode getHeight]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  set inst [odb::dbInst_create $block $diode "port_diode_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
utl::info FLW 951 "antenna diodes on $count input nets"
