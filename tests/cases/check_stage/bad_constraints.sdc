create_clock -name clk -period 7.5 [get_ports clk]
set_input_delay -clock clk -max 3.7 [get_ports {smp_in* res_out_ack* res_in_valid* res_in_data* cfg_in_* rst_n}]
set_false_path -from [get_ports smp_input*]
