set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops
# each flop is replaced in place by its scan twin under the same name; SCE goes to scan_en, and SCD stays
# open until the chains are stitched after the first global placement
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $master_name]]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  incr swapped
}

# flops that synthesis could not map to a scan twin
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match *gcp* [$master getName]]
      && [$master getType] ne "BLOCK"} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 912 "scan: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}

# clock gates
# the gates that synthesis inferred have their test enable tied low; it goes to scan_en, so that every gate
# is open while shifting and under its own enable in capture
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net eq "NULL" || $tied} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates
  }
}

# tie cells left with nothing to drive, but for those kept on purpose
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

utl::info FLW 913 "scan: $swapped flops replaced by scan flops, $gates clock gates enabled by scan_en"
