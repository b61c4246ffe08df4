name,figure,value
fde_lane,bench_bins_per_cycle,4
fde_lane,bench_latency_cycles,22
fde_lane,cell_area_um2,2756.14
fde_lane,core_area_um2,7887.2
fde_lane,die_area_um2,8066.82
fde_lane,excepted_endpoints,0
fde_lane,exceptions,2
fde_lane,hold_slack_ns,0.003648
fde_lane,period_ns,0.888889
fde_lane,power_mw,37.5276
fde_lane,setup_slack_ns,0.014349
fde_lane,synth_cells,17364
fde_lane,timed_endpoints,9186
fde_lane,wire_length_um,96056.2
fde_lane_compact,bench_bins_per_cycle,4
fde_lane_compact,bench_latency_cycles,22
fde_lane_compact,cell_area_um2,2833.64
fde_lane_compact,core_area_um2,6525.31
fde_lane_compact,die_area_um2,6688.6
fde_lane_compact,excepted_endpoints,0
fde_lane_compact,exceptions,2
fde_lane_compact,hold_slack_ns,0.01587
fde_lane_compact,period_ns,0.888889
fde_lane_compact,power_mw,42.8535
fde_lane_compact,setup_slack_ns,0.035893
fde_lane_compact,synth_cells,16937
fde_lane_compact,timed_endpoints,9198
fde_lane_compact,wire_length_um,93132.9
fde_lane_eco,bench_bins_per_cycle,4
fde_lane_eco,bench_latency_cycles,22
fde_lane_eco,cell_area_um2,2771.34
fde_lane_eco,core_area_um2,7887.2
fde_lane_eco,die_area_um2,8066.82
fde_lane_eco,excepted_endpoints,0
fde_lane_eco,exceptions,2
fde_lane_eco,hold_slack_ns,0.012045
fde_lane_eco,period_ns,0.888889
fde_lane_eco,power_mw,37.5329
fde_lane_eco,setup_slack_ns,0.013961
fde_lane_eco,synth_cells,17512
fde_lane_eco,timed_endpoints,9184
fde_lane_eco,unmoved_share,0.99908
fde_lane_eco,wire_length_um,96846.1
fde_lane_fast,bench_bins_per_cycle,4
fde_lane_fast,bench_latency_cycles,22
fde_lane_fast,cell_area_um2,2775.7
fde_lane_fast,core_area_um2,7887.2
fde_lane_fast,die_area_um2,8066.82
fde_lane_fast,excepted_endpoints,0
fde_lane_fast,exceptions,2
fde_lane_fast,hold_slack_ns,0.016892
fde_lane_fast,period_ns,0.8
fde_lane_fast,power_mw,45.3449
fde_lane_fast,setup_slack_ns,0.027331
fde_lane_fast,synth_cells,16937
fde_lane_fast,timed_endpoints,9198
fde_lane_fast,wire_length_um,94546.8
fde_lane_gated,bench_bins_per_cycle,4
fde_lane_gated,bench_latency_cycles,22
fde_lane_gated,cell_area_um2,2750.01
fde_lane_gated,core_area_um2,7887.2
fde_lane_gated,die_area_um2,8066.82
fde_lane_gated,excepted_endpoints,0
fde_lane_gated,exceptions,2
fde_lane_gated,hold_slack_ns,0.009399
fde_lane_gated,period_ns,0.888889
fde_lane_gated,power_mw,42.4199
fde_lane_gated,setup_slack_ns,0.009922
fde_lane_gated,synth_cells,16760
fde_lane_gated,timed_endpoints,9194
fde_lane_gated,wire_length_um,97958
fde_lane_spares,bench_bins_per_cycle,4
fde_lane_spares,bench_latency_cycles,22
fde_lane_spares,cell_area_um2,2801.75
fde_lane_spares,core_area_um2,7887.2
fde_lane_spares,die_area_um2,8066.82
fde_lane_spares,excepted_endpoints,0
fde_lane_spares,exceptions,2
fde_lane_spares,hold_slack_ns,0.017322
fde_lane_spares,period_ns,0.8
fde_lane_spares,power_mw,45.3538
fde_lane_spares,setup_slack_ns,0.029535
fde_lane_spares,synth_cells,16937
fde_lane_spares,timed_endpoints,9198
fde_lane_spares,wire_length_um,94811
minke_fde,bench_bins_per_cycle,4
minke_fde,bench_latency_cycles,22
minke_fde,cell_area_um2,1587.3
minke_fde,core_area_um2,52656
minke_fde,die_area_um2,52656
minke_fde,excepted_endpoints,0
minke_fde,exceptions,2
minke_fde,hold_slack_ns,0.014077
minke_fde,lane_load_mw,39.1194
minke_fde,period_ns,0.888889
minke_fde,power_mw,178.276
minke_fde,setup_slack_ns,0.062918
minke_fde,synth_cells,5919
minke_fde,timed_endpoints,7602
minke_fde,wire_length_um,207641
minke_fde_compact,bench_bins_per_cycle,4
minke_fde_compact,bench_latency_cycles,22
minke_fde_compact,cell_area_um2,1687.94
minke_fde_compact,core_area_um2,46174.5
minke_fde_compact,die_area_um2,46174.5
minke_fde_compact,excepted_endpoints,0
minke_fde_compact,exceptions,2
minke_fde_compact,hold_slack_ns,0.011358
minke_fde_compact,lane_load_mw,43.4977
minke_fde_compact,period_ns,0.888889
minke_fde_compact,power_mw,198.153
minke_fde_compact,setup_slack_ns,0.037256
minke_fde_compact,synth_cells,6222
minke_fde_compact,timed_endpoints,7934
minke_fde_compact,wire_length_um,196922
minke_fde_eco,bench_bins_per_cycle,4
minke_fde_eco,bench_latency_cycles,22
minke_fde_eco,cell_area_um2,1587.3
minke_fde_eco,core_area_um2,52656
minke_fde_eco,die_area_um2,52656
minke_fde_eco,excepted_endpoints,0
minke_fde_eco,exceptions,2
minke_fde_eco,hold_slack_ns,0.014077
minke_fde_eco,lane_load_mw,39.1247
minke_fde_eco,period_ns,0.888889
minke_fde_eco,power_mw,178.297
minke_fde_eco,setup_slack_ns,0.062918
minke_fde_eco,synth_cells,5919
minke_fde_eco,timed_endpoints,7602
minke_fde_eco,wire_length_um,207641
minke_fde_fast,bench_bins_per_cycle,4
minke_fde_fast,bench_latency_cycles,22
minke_fde_fast,cell_area_um2,1690.45
minke_fde_fast,core_area_um2,52656
minke_fde_fast,die_area_um2,52656
minke_fde_fast,excepted_endpoints,0
minke_fde_fast,exceptions,2
minke_fde_fast,hold_slack_ns,0.01434
minke_fde_fast,lane_load_mw,46.0535
minke_fde_fast,period_ns,0.8
minke_fde_fast,power_mw,208.718
minke_fde_fast,setup_slack_ns,0.016103
minke_fde_fast,synth_cells,6265
minke_fde_fast,timed_endpoints,7926
minke_fde_fast,wire_length_um,205578
minke_fde_gated,bench_bins_per_cycle,4
minke_fde_gated,bench_latency_cycles,22
minke_fde_gated,cell_area_um2,1611.43
minke_fde_gated,core_area_um2,52656
minke_fde_gated,die_area_um2,52656
minke_fde_gated,excepted_endpoints,0
minke_fde_gated,exceptions,2
minke_fde_gated,hold_slack_ns,0.013177
minke_fde_gated,lane_load_mw,43.0583
minke_fde_gated,period_ns,0.888889
minke_fde_gated,power_mw,196.026
minke_fde_gated,setup_slack_ns,0.063061
minke_fde_gated,synth_cells,5911
minke_fde_gated,timed_endpoints,7606
minke_fde_gated,wire_length_um,208623
minke_fde_metal,bench_bins_per_cycle,4
minke_fde_metal,bench_latency_cycles,22
minke_fde_metal,cell_area_um2,1814.96
minke_fde_metal,core_area_um2,52656
minke_fde_metal,die_area_um2,52656
minke_fde_metal,excepted_endpoints,0
minke_fde_metal,exceptions,2
minke_fde_metal,hold_slack_ns,0.009394
minke_fde_metal,lane_load_mw,46.0631
minke_fde_metal,period_ns,0.8
minke_fde_metal,power_mw,209.413
minke_fde_metal,setup_slack_ns,0.007316
minke_fde_metal,synth_cells,6342
minke_fde_metal,timed_endpoints,7934
minke_fde_metal,wire_length_um,211419
minke_fde_spares,bench_bins_per_cycle,4
minke_fde_spares,bench_latency_cycles,22
minke_fde_spares,cell_area_um2,1814.96
minke_fde_spares,core_area_um2,52656
minke_fde_spares,die_area_um2,52656
minke_fde_spares,excepted_endpoints,0
minke_fde_spares,exceptions,2
minke_fde_spares,hold_slack_ns,0.009391
minke_fde_spares,lane_load_mw,46.0631
minke_fde_spares,period_ns,0.8
minke_fde_spares,power_mw,209.407
minke_fde_spares,setup_slack_ns,0.007316
minke_fde_spares,synth_cells,6328
minke_fde_spares,timed_endpoints,7926
minke_fde_spares,wire_length_um,208269
