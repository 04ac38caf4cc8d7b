foreach name {LEVEL MODE CORNER ENDPOINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAULT $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)

source [file join [file dirname [info script]] level_load.tcl]


# every endpoint's worst slack
set run ${level}_${mode}_$corner
set out [open $::env(ENDPOINTS).new w]
foreach {side check} {max setup min hold} {
  set worst ""
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set pin [get_full_name [get_property $end endpoint]]
    puts $out [join [list $check [$end check_role] [format %.4f $slack] $pin [get_full_name [get_property $end startpoint]]] \t]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      dict set failing $pin 1
    }
  }
  if {$worst eq ""} {
    fault "no $check path in $run"
    continue
  }
  puts "FIGURE ${run}_${check}_wns [format %.4f $worst]"
  puts "FIGURE ${run}_${check}_failing [dict size $failing]"
}
close $out

if {$faults > 0} {
  puts "FAULT the timing of $run could not run in full"
  exit 2
}
file rename -force $::env(ENDPOINTS).new $::env(ENDPOINTS)
