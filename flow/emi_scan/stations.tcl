set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78

# reset stations
# the register of the reset pipeline that feeds each lane's rst_n, with the gate behind it, stands in the
# corridor right below the lane's own reset pin, so that the long run east is a register-to-register
# path and the lane's reset tree starts at its pin; both stay put during global placement
# whether a net comes from an input port, through buffers and inverters
proc from_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# the register and gates that drive a net, back to the first scan flop, past the test_mode input
proc station_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cells [linsert $cells 0 $driver]
    if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
      return $cells
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![from_port [$iterm getNet]]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return {}
    }
    set net $next
  }
  return {}
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emi_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set row [expr {double([$core yMin]) / $dbu + 4 * $row_height}]
set orient R0
foreach candidate [$block getRows] {
  lassign [$candidate getOrigin] row_x row_y
  if {abs(double($row_y) / $dbu - $row) < 0.01} {
    set orient [$candidate getOrient]
  }
}
foreach entry [lsort -dictionary -index 0 $lanes] {
  set lane [lindex $entry 1]
  set pin [$lane findITerm rst_n]
  lassign [$pin getAvgXY] found pin_x pin_y
  set cells [station_cells [$pin getNet]]
  if {[llength $cells] == 0} {
    utl::error FLW 941 "no reset register drives [$lane getName]/rst_n"
  }
  set x [expr {floor(double($pin_x) / $dbu / $site_width) * $site_width}]
  foreach cell $cells {
    place_inst -name [$cell getName] -location [list $x $row] -orientation $orient -status FIRM
    set x [expr {$x + double([[$cell getMaster] getWidth]) / $dbu}]
  }
  utl::info FLW 942 "reset station of [$lane getName]: [lmap cell $cells {$cell getName}]"
}
