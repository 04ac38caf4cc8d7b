# revision 0x02 in metal: saturating counters and the next revision, on the spare cells
# a gate is {name cell {pin reference ...} output}. An input reference is Q:REGISTER (the register's output
# net as it was), D:REGISTER or R:REGISTER (the net at the register's data or reset pin as it was), a gate's
# name, or high (the tie-high of the gate's cluster). A spare flip-flop keeps its clock. The output is a new net, D:REGISTER (the register's data pin leaves its
# net for the gate) or Q:REGISTER (the gate drives the register's old output net, and the register gets a
# net of its own that keeps its scan path).
set ::patch_gates {}

proc patch_gate {name cell inputs {output ""}} {
  lappend ::patch_gates [list $name $cell $inputs $output]
}

# all ones on sixteen register outputs, in four groups
proc patch_all_ones {name registers} {
  set groups {}
  foreach {a b c d} $registers {
    lappend groups ${name}_nand[llength $groups]
    patch_gate [lindex $groups end] nand4_1 [list A Q:$a B Q:$b C Q:$c D Q:$d]
  }
  patch_gate $name nor4_1 [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]
}

# a counter of single events: the event registered a cycle late is passed on only while the count is
# below 0xFFFFFFFF, which the lower half's full flag and the upper half tell
proc patch_event_counter {name module k} {
  set registers {}
  for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend registers "$module.counter_high\[[expr {16 * $k + $bit}]\]"
  }
  patch_all_ones ${name}_high_full $registers
  patch_gate ${name}_counting nand2_1 [list A "Q:$module.counter_low_full\[$k\]" B ${name}_high_full]
  patch_gate ${name}_event and2_1 [list A "Q:$module.counted\[$k\]" B ${name}_counting] "Q:$module.counted\[$k\]"
}

# a summed counter: where the lower half carries while the upper half is full, or full once the carry in
# flight is added, the carry is dropped and a spare flip-flop is set, which forces the lower half's copy to
# 0xFFFF from then on. The flag reaches the sixteen bits through four buffers, one for each group of four.
proc patch_sum_counter {name module} {
  # bits 15 to 1, the last group taking bit 1 twice
  set registers {}
  foreach bit {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 1} {
    lappend registers "$module.${name}_high\[$bit\]"
  }
  patch_all_ones ${name}_upper $registers
  patch_gate ${name}_bit0 or2_1 [list A "Q:$module.${name}_high\[0\]" B "Q:$module.${name}_carry"]
  patch_gate ${name}_not_full nand2_1 [list A ${name}_upper B ${name}_bit0]
  patch_gate ${name}_full inv_1 [list A ${name}_not_full]
  patch_gate ${name}_stop and2_1 [list A "D:$module.${name}_carry" B ${name}_full]
  patch_gate ${name}_carry_on and2_1 [list A "D:$module.${name}_carry" B ${name}_not_full] "D:$module.${name}_carry"
  patch_gate ${name}_set or2_1 [list A ${name}_stop B ${name}_saturated]
  patch_gate ${name}_saturated dfrbpq_1 [list D ${name}_set RESET_B "R:$module.${name}_carry"]
  for {set bit 0} {$bit < 16} {incr bit} {
    set register "$module.${name}_low_shown\[$bit\]"
    patch_gate ${name}_shown$bit or2_1 [list A "D:$register" B ${name}_saturated[expr {$bit / 4}]] "D:$register"
  }
  for {set group 0} {$group < 4} {incr group} {
    patch_gate ${name}_saturated$group buf_1 [list A ${name}_saturated]
  }
}

patch_event_counter dwells u_control.u_queue 0
patch_event_counter blocked u_control.u_queue 1
patch_event_counter step_lost u_control.u_queue 2
patch_event_counter traces u_data.u_sequencer 0
patch_event_counter dropped u_data.u_sequencer 1
patch_sum_counter overruns u_data.u_sequencer
patch_sum_counter skipped u_data.u_sequencer

# revision 0x01 to 0x02: bit 0 moves to its low tie and bit 1 to its high tie
set ::patch_revision_bits {0 1}
