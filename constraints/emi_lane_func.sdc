# clock
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan controls
# sign-off holds scan_en at 0 here; the layout flow reads this file without SIGNOFF_MODE and leaves it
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
# every lane input is driven by a port buffer of the neighbour or of the top, taken as the smallest one
set data_inputs [get_ports {rst_n scan_en test_mode scan_in* smp_in* res_out_ack* res_in_valid* res_in_data* cfg_in_*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $data_inputs
# 20 um of Metal3 across the channel plus a port buffer of the neighbour
set_load 0.015 [get_ports {smp_out* res_out_valid* res_out_data* res_in_ack* cfg_out_*}]
# the corridor wire to the scan port of the top
set_load 0.030 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# stream, result and configuration hops
set hop_inputs [get_ports {smp_in* res_out_ack* res_in_valid* res_in_data* cfg_in_*}]
set_input_delay {*}$outside -max 3.5 $hop_inputs
set_input_delay {*}$outside -min -0.27 $hop_inputs
set_output_delay {*}$outside -max 3.3 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# the scan outputs reach the top's scan ports, whose functional budget of 4.0 ns leaves the whole path from
# the lane's register 2.4 ns; the corridor wire and the top's port buffer take 0.3 ns of it, and the top's
# mean arrival can lie 0.12 ns ahead of the lane's, so the lane's part is held to 1.8 ns
set_output_delay {*}$outside -max 4.6 [get_ports scan_out*]

# reset from the reset station in the corridor
set_input_delay {*}$outside -max 1.5 [get_ports rst_n]
set_input_delay {*}$outside -min -0.59 [get_ports rst_n]

# scan and test controls from the corridor
set_input_delay {*}$outside -max 2.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min -0.27 [get_ports {scan_en test_mode scan_in*}]
