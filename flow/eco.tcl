# ECO on the routed design, ahead of fill: the level's edits (ECO_EDITS) are placed and only the nets that
# they touch are routed again. The edits name the nets they change in ::eco_nets.
read_db $::env(ECO_IN)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set ::eco_nets {}
set ::eco_insts {}

global_route -start_incremental
source $::env(ECO_EDITS)
if {[llength $::eco_insts] == 0} {
  utl::error FLW 960 "the ECO edits changed no cell"
}
# only the new and changed cells move
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_insts [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $::eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO net $name is not in the design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_drc.rpt -verbose 0
set opens [check_antennas]
utl::info FLW 962 "ECO: [llength $::eco_insts] cells, [llength [lsort -unique $::eco_nets]] nets routed again, $opens antenna violations"
if {![design_is_routed]} {
  utl::error FLW 963 "the ECO left unrouted nets"
}
write_db $::env(ECO_OUT)
