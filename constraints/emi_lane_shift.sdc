# shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan controls
# shift with every clock gate open and the resets of the top held off
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set data_inputs [get_ports {rst_n scan_en test_mode scan_in* smp_in* res_out_ack* res_in_valid* res_in_data* cfg_in_*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $data_inputs
set_load 0.015 [get_ports {smp_out* res_out_valid* res_out_data* res_in_ack* cfg_out_*}]
# the corridor wire to the scan port of the top
set_load 0.030 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# chains, from the tester through the top's scan ports
set_input_delay {*}$outside -max 12.7 [get_ports scan_in*]
set_input_delay {*}$outside -min 3.1 [get_ports scan_in*]
set_output_delay {*}$outside -max 25.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports keep their functional budgets
set hop_inputs [get_ports {smp_in* res_out_ack* res_in_valid* res_in_data* cfg_in_*}]
set hop_outputs [get_ports {smp_out* res_out_valid* res_out_data* res_in_ack* cfg_out_*}]
set_input_delay {*}$outside -max 3.5 $hop_inputs
set_input_delay {*}$outside -min -0.27 $hop_inputs
set_output_delay {*}$outside -max 3.3 $hop_outputs
set_output_delay {*}$outside -min 0.0 $hop_outputs
set_input_delay {*}$outside -max 1.5 [get_ports rst_n]
set_input_delay {*}$outside -min -0.59 [get_ports rst_n]
