# abstract of the routed top
if {[info exists ::env(LEF)]} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit
}

# timing view of one corner
# both levels' netlists are read with sign-off's parasitics, one copy of the lane's for each instance, so the
# view times the paths through the lanes as the flat timing does. The constraints come without their drivers,
# which would count into every arc.
source [file join [file dirname [info script]] .. scripts flat_load.tcl]
if {$faults > 0} {
  finish
}
write_timing_model -library_name emi_scan -cell_name emi_scan $::env(LIB)
