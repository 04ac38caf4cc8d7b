name,figure,value
emi_lane,bench_merge_cycles_per_result,2
emi_lane,bench_transform_interval_ratio,1
emi_lane,cell_area_um2,1.03661e+06
emi_lane,core_area_um2,1.98274e+06
emi_lane,die_area_um2,1.98603e+06
emi_lane,excepted_endpoints,0
emi_lane,exceptions,2
emi_lane,hold_slack_ns,0.137452
emi_lane,period_ns,7.5
emi_lane,power_mw,51.4728
emi_lane,setup_slack_ns,0.656753
emi_lane,synth_cells,48521
emi_lane,timed_endpoints,35522
emi_lane,wire_length_um,3.29229e+06
emi_lane_150,bench_merge_cycles_per_result,2
emi_lane_150,bench_transform_interval_ratio,1
emi_lane_150,cell_area_um2,1.044e+06
emi_lane_150,core_area_um2,1.98274e+06
emi_lane_150,die_area_um2,1.98603e+06
emi_lane_150,excepted_endpoints,0
emi_lane_150,exceptions,2
emi_lane_150,hold_slack_ns,0.122016
emi_lane_150,period_ns,6.666
emi_lane_150,power_mw,59.4439
emi_lane_150,setup_slack_ns,0.239713
emi_lane_150,synth_cells,49431
emi_lane_150,timed_endpoints,36066
emi_lane_150,wire_length_um,3.1928e+06
emi_scan,bench_merge_cycles_per_result,2
emi_scan,bench_transform_interval_ratio,1
emi_scan,cell_area_um2,361681
emi_scan,core_area_um2,9.14953e+06
emi_scan,die_area_um2,9.53925e+06
emi_scan,excepted_endpoints,392
emi_scan,exceptions,23
emi_scan,hold_slack_ns,0.158461
emi_scan,max_delays_ns,7.5
emi_scan,period_ns,7.5
emi_scan,power_mw,222.871
emi_scan,setup_slack_ns,0.812006
emi_scan,synth_cells,10216
emi_scan,timed_endpoints,18386
emi_scan,wire_length_um,1.62085e+06
emi_scan_150,bench_merge_cycles_per_result,2
emi_scan_150,bench_transform_interval_ratio,1
emi_scan_150,cell_area_um2,356892
emi_scan_150,core_area_um2,9.14953e+06
emi_scan_150,die_area_um2,9.53925e+06
emi_scan_150,excepted_endpoints,392
emi_scan_150,exceptions,23
emi_scan_150,hold_slack_ns,0.145867
emi_scan_150,max_delays_ns,6.666
emi_scan_150,period_ns,6.666
emi_scan_150,power_mw,257.228
emi_scan_150,setup_slack_ns,0.357153
emi_scan_150,synth_cells,10224
emi_scan_150,timed_endpoints,18386
emi_scan_150,wire_length_um,1.55601e+06
