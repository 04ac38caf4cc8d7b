set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# east and west edges
# slot s of a bus leaves the east edge at the height where slot s enters the west edge of the next lane,
# so every hop is a straight Metal3 wire across the channel; the 429 west pins sit four tracks apart,
# centred on the lane's height in the central band
set pitch 1.92
set slot_pins 97
set first [expr {floor(($die_height / 2 - 428 * $pitch / 2) / 0.48) * 0.48}]

proc place_one {port side y} {
  set x [expr {$side eq "west" ? 0.0 : $::lane_die_width}]
  place_pin -pin_name $port -layer Metal3 -location [list $x $y] -force_to_die_boundary
}

set ::lane_die_width $die_width
for {set slot 0} {$slot < 4} {incr slot} {
  set base [expr {$first + $slot * $slot_pins * $pitch}]
  set stream_base $base
  set result_base [expr {$base + 31 * $pitch}]
  for {set bit 0} {$bit < 31} {incr bit} {
    set y [expr {$stream_base + $bit * $pitch}]
    place_one "smp_in\[[expr {31 * $slot + $bit}]\]" west $y
    if {$slot < 3} {
      place_one "smp_out\[[expr {31 * $slot + $bit}]\]" east $y
    }
  }
  place_one "res_out_valid\[$slot\]" west $result_base
  place_one "res_out_ack\[$slot\]" west [expr {$result_base + $pitch}]
  if {$slot < 3} {
    place_one "res_in_valid\[$slot\]" east $result_base
    place_one "res_in_ack\[$slot\]" east [expr {$result_base + $pitch}]
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    set y [expr {$result_base + (2 + $bit) * $pitch}]
    place_one "res_out_data\[[expr {64 * $slot + $bit}]\]" west $y
    if {$slot < 3} {
      place_one "res_in_data\[[expr {64 * $slot + $bit}]\]" east $y
    }
  }
}

# configuration bus, in and out at the same heights
set config_base [expr {$first + 4 * $slot_pins * $pitch}]
place_one cfg_in_valid west $config_base
place_one cfg_out_valid east $config_base
foreach {bus width offset} {hop 2 1 addr 6 3 data 32 9} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set y [expr {$config_base + ($offset + $bit) * $pitch}]
    place_one "cfg_in_$bus\[$bit\]" west $y
    place_one "cfg_out_$bus\[$bit\]" east $y
  }
}

# south edge
# clock, reset and test pins share the side gap beside the south 64x64, where the corridor taps meet them
set south {scan_out[3] scan_out[2] scan_out[1] scan_out[0] scan_in[3] scan_in[2] scan_in[1] scan_in[0]
  test_mode scan_en rst_n clk}
set x 8.16
foreach port $south {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x + 2.88}]
}
