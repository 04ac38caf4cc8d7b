set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

proc place_on {port layer x y} {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# west edge: the channelizer's streams and dwell control, low on the edge beside the stream input
set west {}
for {set stream 0} {$stream < 4} {incr stream} {
  foreach {bus width} {i 14 q 14} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend west "smp${stream}_$bus\[$bit\]"
    }
  }
  lappend west "smp${stream}_valid" "smp${stream}_dwell\[0\]" "smp${stream}_dwell\[1\]"
}
lappend west dwl_valid dwl_last
for {set bit 0} {$bit < 16} {incr bit} {
  lappend west "dwl_step\[$bit\]"
}
set y 90.24
foreach port $west {
  place_on $port Metal3 0.0 $y
  set y [expr {$y + 2.88}]
}

# south-west corner: the core clock and reset, at the height of the corridor
place_on clk Metal3 0.0 32.16
place_on rst_n Metal3 0.0 40.80

# north edge, west third: result link and register port
set north {res_valid res_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north "res_data\[$bit\]"
}
lappend north reg_clk reg_rst_n reg_req reg_we reg_ack
foreach {bus width} {reg_addr 16 reg_wdata 32 reg_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend north "$bus\[$bit\]"
  }
}
set x 30.24
foreach port $north {
  place_on $port Metal2 $x $die_top
  set x [expr {$x + 3.36}]
}

# south edge: each lane's chains right below the lane's own scan pins, so that the corridor crosses them straight
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emi_lane"} {
    lappend lanes [$inst getName]
  }
}
set chain 0
foreach lane [lsort -dictionary $lanes] {
  set inst [$block findInst $lane]
  foreach bit {0 1 2 3} {
    foreach bus {scan_in scan_out} {
      set pin [$inst findITerm "$bus\[$bit\]"]
      lassign [$pin getAvgXY] found x y
      place_on "$bus\[[expr {$chain + $bit}]\]" Metal2 [expr {double($x) / $dbu}] 0.0
    }
  }
  incr chain 4
}

# south edge below the column: the top's own chains and the test controls
set x 100.32
foreach port {scan_en test_mode scan_in[16] scan_out[16] scan_in[17] scan_out[17]} {
  place_on $port Metal2 $x 0.0
  set x [expr {$x + 2.88}]
}
