set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set row_height 3.78
set ::trunk_cell $::env(TRUNK_CELL)
set ::span $::env(TRUNK_SPAN)

# clock trunk
# a balanced binary tree along the corridor: from the corner to the middle of the four lane taps, on to
# the middle of each pair and to each lane's clk pin at its south-west corner, so that every lane sees the
# same buffers and nearly the same wire, with repeaters keeping each stretch under TRUNK_SPAN; the top's
# own tree, made from the port by the tree builder, hangs from the root on a branch that
# clock_balance.tcl delays to the lanes' mean register arrival
set clock_net [[$block findBTerm clk] getNet]
foreach iterm $::lane_clock_pins {
  $iterm connect $clock_net
}
set lane_pins $::lane_clock_pins
set top_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "emi_lane" && [$iterm isInputSignal]} {
    lappend top_pins $iterm
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# rows of the corridor: the run from the corner low, the branches from the middle three rows higher, taps
# just below the lane edge
# the west branch runs back over the run's last stretch, and on the same row the two wires coupled enough to
# clock lanes 0 and 1 0.15 ns after lanes 2 and 3
set repeater_y [expr {$core_y + 1 * $row_height}]
set branch_y [expr {$core_y + 4 * $row_height}]
set tap_y [expr {$core_y + 6 * $row_height}]

set ::trunk_cells {}
proc trunk_buffer {name loads x y} {
  set inst [insert_buffer -buffer_cell $::trunk_cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_clk]
  lappend ::trunk_cells $inst
  return "[get_full_name $inst]/A"
}

# repeaters from a node at from_x to a load at to_x, inserted from the load backwards; returns the pin
# that the node drives
proc stretch {name load from_x to_x y} {
  set count [expr {int(ceil(abs($to_x - $from_x) / $::span)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}]
    set load [trunk_buffer ${name}_$index [list $load] $x $y]
  }
  return $load
}

set lane_pins [lsort -real -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $lane_pins]
set tap_x {}
set taps {}
foreach iterm $lane_pins {
  set x [pin_x $iterm]
  lappend tap_x $x
  set lane [[$iterm getInst] getName]
  lappend taps [trunk_buffer clk_tap_$lane [list [pin_name $iterm]] $x $tap_y]
}
lassign $tap_x x0 x1 x2 x3
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]

set west_loads [list [stretch clk_west0 [lindex $taps 0] $west_x $x0 $branch_y] \
  [stretch clk_west1 [lindex $taps 1] $west_x $x1 $branch_y]]
set west [trunk_buffer clk_west $west_loads $west_x $branch_y]
set east_loads [list [stretch clk_east2 [lindex $taps 2] $east_x $x2 $branch_y] \
  [stretch clk_east3 [lindex $taps 3] $east_x $x3 $branch_y]]
set east [trunk_buffer clk_east $east_loads $east_x $branch_y]
set middle_loads [list [stretch clk_middle_west $west $middle_x $west_x $branch_y] \
  [stretch clk_middle_east $east $middle_x $east_x $branch_y]]
set middle [trunk_buffer clk_middle $middle_loads $middle_x $branch_y]
set root_x [expr {$core_x + 2.0}]
set middle_load [stretch clk_run $middle $root_x $middle_x $repeater_y]

# the top's own branch, driven from the root beside the trunk
set top_loads [lmap iterm $top_pins {pin_name $iterm}]
set branch [insert_buffer -buffer_cell $::trunk_cell -load_pins $top_loads -location [list $root_x $tap_y] \
  -buffer_name clk_top -net_name clk_top]
# the balance step finds the branch by this name
[$block findInst [get_full_name $branch]] rename clk_top
set branch [get_cells clk_top]
set root [trunk_buffer clk_root [list $middle_load "[get_full_name $branch]/A"] $root_x $repeater_y]

# trunk wires: double width and double spacing on Metal4 and Metal5, and left alone by later repairs
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach inst $::trunk_cells {
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
  set_dont_touch $net
  set_dont_touch $inst
}
set_dont_touch [get_nets clk]
source $::env(CLOCK_LAYERS_TCL)
utl::info FLW 942 "clock trunk: [llength $::trunk_cells] buffers, taps at $tap_x, branch of the top at [llength $top_loads] pins"

