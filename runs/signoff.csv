name,figure,value
emi_lane,bench_merge_cycles_per_result,2
emi_lane,bench_transform_interval_ratio,1
emi_lane,cell_area_um2,1.00652e+06
emi_lane,core_area_um2,1.98274e+06
emi_lane,die_area_um2,1.98603e+06
emi_lane,excepted_endpoints,0
emi_lane,exceptions,2
emi_lane,hold_slack_ns,0.139788
emi_lane,period_ns,7.5
emi_lane,power_mw,65.5814
emi_lane,setup_slack_ns,0.576254
emi_lane,synth_cells,46946
emi_lane,timed_endpoints,35212
emi_lane,wire_length_um,3.04091e+06
emi_scan,bench_merge_cycles_per_result,2
emi_scan,bench_transform_interval_ratio,1
emi_scan,cell_area_um2,352233
emi_scan,core_area_um2,9.14953e+06
emi_scan,die_area_um2,9.53925e+06
emi_scan,excepted_endpoints,392
emi_scan,exceptions,23
emi_scan,hold_slack_ns,0.148933
emi_scan,max_delays_ns,7.5
emi_scan,period_ns,7.5
emi_scan,power_mw,279.71
emi_scan,setup_slack_ns,0.961387
emi_scan,synth_cells,10270
emi_scan,timed_endpoints,18272
emi_scan,wire_length_um,1.62279e+06
