# tie cells of the revision field
# both ties of each bit are kept whole through every repair, so that a metal change can move the bit
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match *u_revision.* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
if {$kept != 16} {
  utl::error FLW 972 "revision field: $kept tie cells, 16 expected"
}
utl::info FLW 973 "revision field: $kept tie cells kept"
