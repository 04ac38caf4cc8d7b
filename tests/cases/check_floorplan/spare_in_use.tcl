foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend spares [$inst getName]
  }
}
set spares [lsort -dictionary $spares]
if {[llength $spares] < 2} {
  error "the layout holds [llength $spares] spare scan flops, not two or more"
}

# the spare's successor takes the spare's scan input, and the spare's SCD is left open
proc take_off_chain {spare} {
  set output_net [[$spare findITerm Q] getNet]
  set next ""
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "[$spare getName] drives no SCD pin"
  }
  set scan_in [$spare findITerm SCD]
  set link_net [$scan_in getNet]
  $scan_in disconnect
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $link_net
  return $next
}

# first spare: D on a functional net, off its chain
set used [$block findInst [lindex $spares 0]]
set next [take_off_chain $used]
set data_net [[$next findITerm D] getNet]
[$used findITerm D] disconnect
[$used findITerm D] connect $data_net
puts "spare [$used getName] in use on [$data_net getName], off its chain"

# last spare: still tied, off its chain
set idle [$block findInst [lindex $spares end]]
take_off_chain $idle
puts "spare [$idle getName] off its chain"

write_def $::env(BAD_DEF)
