read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# two memories stacked on one place, one of them off the manufacturing grid
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memories $inst
  }
}
lassign [[lindex $memories 0] getLocation] x y
[lindex $memories 1] setPlacementStatus PLACED
[lindex $memories 1] setLocation [expr {$x + 1}] $y
[lindex $memories 1] setPlacementStatus FIRM

# a flop with its ground pin off the supply net
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
write_db $::env(DAMAGED)
