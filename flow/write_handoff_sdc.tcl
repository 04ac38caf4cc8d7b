# the constraints of one mode written out plain, with the helper procedures they use resolved, for the
# hand-off; behind the clock tree the port delays count from the mean clock arrival
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
