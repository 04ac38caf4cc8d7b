# shift clocks, one on each clock port
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan controls
# shift with every clock gate open and the synchronized resets held off
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set west_inputs [get_ports {smp0_* smp1_* smp2_* smp3_* dwl_*}]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $west_inputs
set_load 0.004 $west_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports rst_n]
set_load 0.020 [get_ports rst_n]
set north_inputs [get_ports {res_ready reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set north_outputs [get_ports {res_valid res_data* reg_ack reg_rdata*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $north_inputs
set_load 0.170 $north_inputs
set_load 0.180 $north_outputs
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_load 0.085 $test_inputs
set_load 0.090 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# tester: inputs change 10 ns after the shift edge and outputs are strobed 10 ns before the next one
set core_inputs [concat $west_inputs [get_ports res_ready] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16]}]]
set core_outputs [get_ports {res_valid res_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16]}]
set host_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[17]}]
set host_outputs [get_ports {reg_ack reg_rdata* scan_out[17]}]
set_input_delay {*}$core -max 11.0 $core_inputs
set_input_delay {*}$core -min 3.8 $core_inputs
set_output_delay {*}$core -max 24.2 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$host -max 11.0 $host_inputs
set_input_delay {*}$host -min 3.8 $host_inputs
set_output_delay {*}$host -max 24.2 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# resets
# the tester holds rst_n and reg_rst_n off while shifting; their assertion stays bounded as in the
# functional mode, within one core period of the pin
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
