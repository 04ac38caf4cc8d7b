# the clock trunk keeps to Metal4 and Metal5, where its rule of double width and spacing applies
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    set_net_routing -layers Metal4-Metal5 [$net getName]
  }
}
