name,figure,value
emi_lane,bench_merge_cycles_per_result,2
emi_lane,bench_transform_interval_ratio,1
emi_lane,cell_area_um2,979077
emi_lane,core_area_um2,1.91057e+06
emi_lane,die_area_um2,1.91381e+06
emi_lane,excepted_endpoints,0
emi_lane,exceptions,2
emi_lane,hold_slack_ns,0.129646
emi_lane,period_ns,7.5
emi_lane,power_mw,61.1166
emi_lane,setup_slack_ns,0.208741
emi_lane,synth_cells,46946
emi_lane,timed_endpoints,35212
emi_lane,wire_length_um,3.02417e+06
