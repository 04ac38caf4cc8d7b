# timing survey: the setup paths of one level (or of both levels flat) that end below a target margin, each
# taken apart into its logic, its wire and its clock skew, so that a change can be aimed at the cause.
# A report, with no limit of its own; it stops with status 2 where it cannot read what it needs.
#
# Settings: those of level_load.tcl (LEVEL, MODE, CORNER, LIBS, and ODB, SPEF and SDC or the flat ones),
# MARGIN (ns, the target slack), COUNT (the most endpoints listed) and PATHS (the output table); CELL_NOMINAL
# (0.30 ns), WIRE_ALLOWANCE (0.02 ns) and LOGIC_SHARE (0.7) may be set too.
#
# For each endpoint below MARGIN, its worst path is split as follows:
#   wire   net delays, plus the delays of buffers and delay cells (repeaters and hold padding), plus the
#          part of any other cell's delay beyond CELL_NOMINAL, which is the load of a long net or a weak
#          drive rather than the function
#   logic  the rest of the cell delays and the setup time; the launching register's clock-to-output (or a
#          macro's access time) is left out of all three
#   skew   the launching clock's latency less the capturing one's, as the timer counts it
# and given one cause, in this order:
#   logic depth  the logic takes LOGIC_SHARE (0.7) of the capturing clock's period or more, so that normal
#                wire and skew leave it short: only fewer levels of logic a cycle mend it
#   clock skew   a balanced clock alone would bring the path to MARGIN (skew >= shortfall)
#   wire         ideal wires alone would, beyond WIRE_ALLOWANCE a stage that any placement spends on its
#                local nets (wire - stages x WIRE_ALLOWANCE >= shortfall)
#   logic depth  none of these: the function itself takes too long for the cycle
foreach name {LEVEL MODE CORNER MARGIN COUNT PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAULT $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set margin $::env(MARGIN)
set count $::env(COUNT)
set nominal [expr {[info exists ::env(CELL_NOMINAL)] ? $::env(CELL_NOMINAL) : 0.30}]
set allowance [expr {[info exists ::env(WIRE_ALLOWANCE)] ? $::env(WIRE_ALLOWANCE) : 0.02}]
set share [expr {[info exists ::env(LOGIC_SHARE)] ? $::env(LOGIC_SHARE) : 0.7}]
if {![string is double -strict $margin] || ![string is integer -strict $count] || ![string is double -strict $nominal]
    || ![string is double -strict $allowance] || ![string is double -strict $share]} {
  puts "FAULT MARGIN, COUNT, CELL_NOMINAL, WIRE_ALLOWANCE or LOGIC_SHARE is not a number"
  exit 2
}

source [file join [file dirname [info script]] level_load.tcl]
if {$faults > 0} {
  puts "FAULT the design could not be read in full"
  exit 2
}

set run ${level}_${mode}_$corner
set ns 1e-9
proc cell_of {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {![llength $inst]} {
    return ""
  }
  return [get_property $inst ref_name]
}

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -slack_max $margin]
set out [open $::env(PATHS).new w]
puts $out [join {slack start end stages logic_ns wire_ns skew_ns setup_ns shortfall_ns cause} \t]
set listed 0
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set skew [expr {[$path clk_skew] / $ns}]
  set setup [expr {[$path margin] / $ns}]
  if {![string is double -strict $skew]} {
    set skew 0.0
  }

  # the points alternate between a cell's input and its output; the first is the launching pin
  set logic 0.0
  set wire 0.0
  set stages 0
  set previous ""
  # the router's timer cannot read the pin or arrival of some points of a long flat path; those points
  # are passed over, and their delay counts with the next point's
  foreach point [get_property $path points] {
    if {[catch {get_property $point pin} pin] || [catch {get_property $point arrival} arrival]} {
      continue
    }
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]]} {
        set ref [cell_of $pin]
        incr stages
        if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $ref]} {
          set wire [expr {$wire + $delay}]
        } elseif {$delay > $nominal} {
          set logic [expr {$logic + $nominal}]
          set wire [expr {$wire + $delay - $nominal}]
        } else {
          set logic [expr {$logic + $delay}]
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous $arrival
  }
  set shortfall [expr {$margin - $slack}]
  set clock [get_property $path endpoint_clock]
  if {![llength $clock] || ![string is double -strict [get_property $clock period]]} {
    puts "FAULT no capturing clock on the path to $end"
    exit 2
  }
  set period [get_property $clock period]
  if {$logic + $setup >= $share * $period} {
    set cause "logic depth"
  } elseif {$skew >= $shortfall} {
    set cause "clock skew"
  } elseif {$wire - $stages * $allowance >= $shortfall} {
    set cause "wire"
  } else {
    set cause "logic depth"
  }
  puts $out [join [list [format %.4f $slack] $start $end $stages [format %.4f [expr {$logic + $setup}]] \
    [format %.4f $wire] [format %.4f $skew] [format %.4f $setup] [format %.4f $shortfall] $cause] \t]
  incr listed
}
close $out
if {$worst eq ""} {
  puts "NOTE no setup path of $run ends below $margin ns"
}
puts "FIGURE ${run}_survey_endpoints $listed below $margin ns (at most $count listed)"
file rename -force $::env(PATHS).new $::env(PATHS)
exit 0
