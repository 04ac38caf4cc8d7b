# spare cells
# clusters of spare gates and flops for metal-only changes, spread over the placed logic; the gates' inputs
# go to tie cells of their own cluster (eight pins a tie at most, the library's fanout limit), the gates and
# ties are kept from every repair, and the flops hang on the clock and are left to the tree builder. The
# flops are scan flops with D low and RESET_B high, each spliced into the nearest link of a chain on clk, so
# that a flop taken into use by a metal change is still shifted.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]

set spare_gates {
  nand2_1 nand2_1 nor2_1 nor2_1 and2_1 and2_1 or2_1 or2_1 xor2_1 xnor2_1 inv_1 inv_1 buf_1
  mux2_1 a21oi_1 o21ai_1 nand4_1 nand4_1 nor4_1 and4_1
}
set spare_flops {sdfrbpq_1 sdfrbpq_1}
set cluster_size [expr {[llength $spare_gates] + [llength $spare_flops]}]
set share $::env(SPARE_SHARE)

# the placed logic, in bins of 25 um
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[info exists ::env(SPARE_REGION_WIDTH)] && $::env(SPARE_REGION_WIDTH) ne ""} {
  lset region 2 [expr {[$core xMin] + round($::env(SPARE_REGION_WIDTH) * $dbu)}]
}
lassign $region region_x0 region_y0 region_x1 region_y1
set bin [expr {25 * $dbu}]
set logic_cells 0
array set bin_cells {}

# with SPARE_UNITS, only the cells of those units mark their bins; in a flat netlist that means their
# registers, which are sparser than the logic, so one register makes a bin busy
set units {}
if {[info exists ::env(SPARE_UNITS)]} {
  set units $::env(SPARE_UNITS)
}
set busy_cells [expr {[llength $units] > 0 ? 1 : 4}]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr logic_cells
  lassign [$inst getLocation] x y
  if {$x < $region_x0 || $x >= $region_x1 || $y < $region_y0 || $y >= $region_y1} {
    continue
  }
  if {[llength $units] > 0} {
    set name [$inst getName]
    set member 0
    foreach unit $units {
      if {[string first $unit. $name] == 0} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
  }
  set key [expr {($x - $region_x0) / $bin}],[expr {($y - $region_y0) / $bin}]
  incr bin_cells($key)
}
set clusters [expr {int(ceil($share * $logic_cells / $cluster_size))}]

# cluster sites: grid points on busy bins, the pitch shrunk until there are enough
set busy_bins 0
foreach key [array names bin_cells] {
  if {$bin_cells($key) >= $busy_cells} {
    incr busy_bins
  }
}
set pitch [expr {sqrt(double($busy_bins) * $bin * $bin / $clusters)}]
for {set attempt 0} {$attempt < 40} {incr attempt} {
  set sites {}
  set row 0
  for {set y [expr {$region_y0 + $pitch / 2}]} {$y < $region_y1} {set y [expr {$y + $pitch}]} {
    set points {}
    for {set x [expr {$region_x0 + $pitch / 2}]} {$x < $region_x1} {set x [expr {$x + $pitch}]} {
      set key [expr {int(($x - $region_x0) / $bin)}],[expr {int(($y - $region_y0) / $bin)}]
      if {[info exists bin_cells($key)] && $bin_cells($key) >= $busy_cells} {
        lappend points [list [expr {round($x)}] [expr {round($y)}]]
      }
    }
    if {$row % 2} {
      set points [lreverse $points]
    }
    lappend sites {*}$points
    incr row
  }
  if {[llength $sites] >= $clusters} {
    break
  }
  set pitch [expr {$pitch * 0.9}]
}
if {[llength $sites] < $clusters} {
  utl::error FLW 970 "spare cells: [llength $sites] sites for $clusters clusters"
}
set chosen {}
for {set index 0} {$index < $clusters} {incr index} {
  lappend chosen [lindex $sites [expr {$index * [llength $sites] / $clusters}]]
}

# clock of the flops
set clock_net [[$block findBTerm clk] getNet]

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# clusters
# cells stand in rows of about 30 um from the site's corner, and the legaliser moves them into free sites
set created 0
set cluster 0
foreach site $chosen {
  lassign $site site_x site_y
  set prefix [format "spare_%02d" $cluster]
  set x $site_x
  set y [expr {$site_y - ($site_y - [$core yMin]) % $row_height}]
  set tie_low ""
  set tie_low_loads 8
  set ties 0
  set tie_high_net [spare_net ${prefix}_high]
  set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tie_high]
  [$tie_high findITerm L_HI] connect $tie_high_net
  set members [list $tie_high]
  set index 0
  foreach cell [concat $spare_gates $spare_flops] {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_$cell] ${prefix}_${cell}_$index]
    lappend members $inst
    incr index
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$pin in {SCD SCE}} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $tie_high_net
      } else {
        if {$tie_low_loads == 8} {
          set tie_low_net [spare_net ${prefix}_low_$ties]
          set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie_low_$ties]
          [$tie_low findITerm L_LO] connect $tie_low_net
          lappend members $tie_low
          set tie_low_loads 0
          incr ties
        }
        $iterm connect $tie_low_net
        incr tie_low_loads
      }
    }
    if {$cell ni $spare_flops} {
      $inst setDoNotTouch 1
    }
  }
  foreach inst $members {
    if {$x > $site_x + 30 * $dbu} {
      set x $site_x
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr created
  }
  foreach inst $members {
    if {[string match *_tie_* [$inst getName]]} {
      $inst setDoNotTouch 1
      set output [expr {[string match *_tie_high [$inst getName]] ? "L_HI" : "L_LO"}]
      [[$inst findITerm $output] getNet] setDoNotTouch 1
    }
  }
  incr cluster
}
global_connect

# links of the chains on clk
# each chain is followed back from its scan_out port; a link runs from a flop's output, through buffers and
# inverters, to the next flop's SCD. The links to and from the ports stay as stitched, and so do links that
# cross clocks or touch a synchronizer stage, whose order the stitching fixed.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

proc chain_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# a first stage takes a constant or another clock's flop on D, a second stage takes a first stage
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_sdf* $master] &&
        [clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
      return 1
    }
  }
  return 0
}

proc synchronizer_stage {inst} {
  if {[first_stage $inst]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    set source [$driver getInst]
    if {[$driver isOutputSignal] && [string match sg13g2_sdf* [[$source getMaster] getName]] && [first_stage $source]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set links {}
set spliced {}
foreach chain_set [split $::env(SCAN_CHAINS) ";"] {
  lassign $chain_set root first_chain count
  for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
    dict set spliced $chain 0
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 972 "spare cells: scan_out\[$chain\] is not stitched"
    }
    lassign [chain_source [$bterm getNet]] kind next
    for {set length 0} {$kind eq "flop" && $length < 1000000} {incr length} {
      lassign [chain_source [[$next findITerm SCD] getNet]] kind previous
      if {$kind ne "flop"} {
        break
      }
      if {[clock_root [$previous findITerm CLK]] eq "clk" && [clock_root [$next findITerm CLK]] eq "clk"
          && ![synchronizer_stage $previous] && ![synchronizer_stage $next]} {
        lappend links [list $chain $previous $next {*}[center $previous] {*}[center $next]]
      }
      set next $previous
    }
  }
}

# splicing
# each spare flop takes the free link that it lengthens least, from the link's last buffer to its own SCD
# and from its Q to the next flop's SCD; SCE joins the scan enable of the link's first flop
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
if {[llength $links] < [llength $spares]} {
  utl::error FLW 973 "spare cells: [llength $links] free links on clk for [llength $spares] spare flops"
}
foreach spare $spares {
  lassign [center $spare] spare_x spare_y
  set best -1
  set best_length 0
  set index 0
  foreach link $links {
    lassign $link chain previous next previous_x previous_y next_x next_y
    set length [expr {abs($spare_x - $previous_x) + abs($spare_y - $previous_y) + abs($spare_x - $next_x) + abs($spare_y - $next_y)}]
    if {$best < 0 || $length < $best_length} {
      set best $index
      set best_length $length
    }
    incr index
  }
  lassign [lindex $links $best] chain previous next
  set links [lreplace $links $best $best]
  set scan_in [$next findITerm SCD]
  set link_net [$scan_in getNet]
  $scan_in disconnect
  set output_net [spare_net "[$spare getName]_scan"]
  [$spare findITerm Q] connect $output_net
  $scan_in connect $output_net
  [$spare findITerm SCD] connect $link_net
  set enable_net [[$previous findITerm SCE] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 975 "spare cells: [$previous getName] has no scan enable"
  }
  [$spare findITerm SCE] connect $enable_net
  dict incr spliced $chain
}
utl::info FLW 974 "spare cells: spare flops spliced into the chains (chain:flops) [join [lmap {chain count} $spliced {string cat $chain : $count}]]"
set summary "spare cells: $clusters clusters of $cluster_size gates and flops for $logic_cells cells, $created cells with ties, pitch [format %.0f [expr {$pitch / $dbu}]] um"
if {[llength $units] > 0} {
  append summary " over the registers of $units"
}
utl::info FLW 971 $summary
