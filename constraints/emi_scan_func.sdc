# clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan controls
# test_mode is 0 in this mode, where it would only hold the resets off
set_case_analysis 0 [get_ports test_mode]
# sign-off holds scan_en at 0 too; the layout flow reads this file without SIGNOFF_MODE and leaves scan_en
# free, so that the shift paths from each flop to the next one's SCD pin get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes between shift and capture with several cycles to spare, so the flow gives its own
  # paths four cycles and keeps their hold at the launching edge
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold -from [get_ports scan_en]
}

# drivers and loads
# the channelizer abuts the west edge and drives straight from its output registers
set west_inputs [get_ports {smp0_* smp1_* smp2_* smp3_* dwl_*}]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $west_inputs
set_load 0.004 $west_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports rst_n]
set_load 0.020 [get_ports rst_n]
# the host is across the die: the last repeater of the chip drives 1 mm of wire into each north input,
# and each north output drives 1 mm of wire into the first repeater
set north_inputs [get_ports {res_ready reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set north_outputs [get_ports {res_valid res_data* reg_ack reg_rdata*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $north_inputs
set_load 0.170 $north_inputs
set_load 0.180 $north_outputs
# the test controller of the chip sits 0.5 mm south of the edge
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_load 0.085 $test_inputs
set_load 0.090 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# streams and dwell control
set_input_delay {*}$core -max 3.3 $west_inputs
set_input_delay {*}$core -min -0.2 $west_inputs

# result link
set_input_delay {*}$core -max 4.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 4.0 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data*}]

# register port
set_input_delay {*}$host -max 22.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$host -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$host -max 22.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$host -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan ports, idle in this mode; chain 17 runs on the register clock
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core -max 3.3 [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -min -0.2 [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay {*}$host -max 22.0 [get_ports {scan_in[17]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$core -max 4.0 $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_output_delay {*}$host -max 22.0 [get_ports {scan_out[17]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[17]}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en reaches the register domain's flops too; the flow times it there on reg_clk and not across
  # from clk, since the two clocks have no fixed phase
  set_input_delay {*}$host -add_delay -max 22.0 [get_ports scan_en]
  set_input_delay {*}$host -add_delay -min 0.0 [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  # and the register domain's timing of scan_en says nothing of the core's flops
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# resets
# rst_n and reg_rst_n are asynchronous and reach only the clear pins of the reset synchronizers; the bound
# keeps their assertion within one core cycle of the pin
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register-domain crossing
# each path that crosses between clk and reg_clk is bounded by one core period, with no clock latency
# counted and no hold relation, since the two clocks have no fixed phase
set request [get_cells {u_control.u_send.request*}]
set alive [get_cells {u_control.u_send.port_alive*}]
set holding [get_cells {u_control.u_send.hold_*}]
set acknowledge [get_cells {u_control.u_receive.acknowledge*}]
set configured [get_cells {u_control.u_config.configured*}]
set read_data [get_cells {u_control.u_receive.read_data*}]
# request and port_alive enter their synchronizers; the bound lets each first stage see a new level within
# one cycle and keeps the synchronizer's settling time whole
set_max_delay 6.666 -ignore_clock_latency -from [concat $request $alive] -to [get_clocks clk]
set_false_path -hold -from [concat $request $alive] -to [get_clocks clk]
# the holding registers are read two clk edges or more after request rises, so one period leaves a
# whole cycle of margin before they are sampled
set_max_delay 6.666 -ignore_clock_latency -from $holding -to [get_clocks clk]
set_false_path -hold -from $holding -to [get_clocks clk]
# acknowledge and configured enter their synchronizers in the register domain, under the same bound
set_max_delay 6.666 -ignore_clock_latency -from [concat $acknowledge $configured] -to [get_clocks reg_clk]
set_false_path -hold -from [concat $acknowledge $configured] -to [get_clocks reg_clk]
# read_data changes only when the core takes a read, a reg_clk cycle or more before the register side
# captures it behind the synchronized acknowledge
set_max_delay 6.666 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
