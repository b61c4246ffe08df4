name,figure,value
fde_lane,bench_bins_per_cycle,4
fde_lane,bench_latency_cycles,22
fde_lane,cell_area_um2,2771.95
fde_lane,core_area_um2,7887.2
fde_lane,die_area_um2,8066.82
fde_lane,excepted_endpoints,0
fde_lane,exceptions,2
fde_lane,hold_slack_ns,0.01143
fde_lane,period_ns,0.888889
fde_lane,power_mw,37.5926
fde_lane,setup_slack_ns,0.010873
fde_lane,synth_cells,17364
fde_lane,timed_endpoints,9186
fde_lane,wire_length_um,96323.1
