# spare cells
# clusters of spare gates and flops for metal-only changes, spread over the placed logic; the gates' inputs
# go to tie cells of their own cluster (eight pins a tie at most, the library's fanout limit), the gates and
# ties are kept from every repair, and the flops hang on the clock and are left to the tree builder
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]

set spare_gates {
  nand2_1 nand2_1 nor2_1 nor2_1 and2_1 and2_1 or2_1 or2_1 xor2_1 xnor2_1 inv_1 inv_1 buf_1
  mux2_1 a21oi_1 o21ai_1 nand4_1 nand4_1 nor4_1 and4_1
}
set spare_flops {dfrbpq_1 sdfrbpq_1}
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
  set key [expr {($x - $region_x0) / $bin}],[expr {($y - $region_y0) / $bin}]
  incr bin_cells($key)
}
set clusters [expr {int(ceil($share * $logic_cells / $cluster_size))}]

# cluster sites: grid points on bins that hold logic, the pitch shrunk until there are enough
set busy_bins 0
foreach key [array names bin_cells] {
  if {$bin_cells($key) >= 4} {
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
      if {[info exists bin_cells($key)] && $bin_cells($key) >= 4} {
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
utl::info FLW 971 "spare cells: $clusters clusters of $cluster_size gates and flops for $logic_cells cells, $created cells with ties, pitch [format %.0f [expr {$pitch / $dbu}]] um"
