# lanes off the clock net while the tree builder makes the top's own tree
# the builder balances the top's registers, memories and gated clocks from the clk port as in a plain
# block; clock_balance.tcl puts the lanes back behind the trunk
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::lane_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "emi_lane"} {
    lappend ::lane_clock_pins $iterm
  }
}
if {[llength $::lane_clock_pins] != 4} {
  utl::error FLW 941 "the clock trunk needs four lane clock pins, found [llength $::lane_clock_pins]"
}
foreach iterm $::lane_clock_pins {
  $iterm disconnect
}
