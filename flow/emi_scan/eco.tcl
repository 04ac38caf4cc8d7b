# ECO edits of the routed top
# rst_n: the port meets the reset synchronizer's two flops with no cell between, since the flow's port
# buffering leaves this input out; a buffer beside the port takes the wire to the flops
set rst_buffer [insert_buffer -net rst_n -buffer_cell sg13g2_buf_2 -location {30 60} \
  -buffer_name rst_n_port_buf -net_name rst_n_port]
set rst_buffer [$block findInst [get_full_name $rst_buffer]]
lappend ::eco_insts [$rst_buffer getName]
foreach iterm [$rst_buffer getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ::eco_nets [[$iterm getNet] getName]
  }
}
