name,figure,value
sfe_slice,bench_latency_cycles,10
sfe_slice,bench_samples_per_cycle,32
sfe_slice,cell_area_um2,10042.7
sfe_slice,core_area_um2,22193.7
sfe_slice,die_area_um2,22844.2
sfe_slice,excepted_endpoints,324
sfe_slice,exceptions,12
sfe_slice,hold_slack_ns,0.005273
sfe_slice,max_delays_ns,0.941
sfe_slice,period_ns,0.941
sfe_slice,power_mw,49.4182
sfe_slice,setup_slack_ns,0.009235
sfe_slice,synth_cells,71332
sfe_slice,timed_endpoints,22500
sfe_slice,wire_length_um,413211
sfe_slice_eco,bench_latency_cycles,10
sfe_slice_eco,bench_samples_per_cycle,32
sfe_slice_eco,cell_area_um2,10042.7
sfe_slice_eco,core_area_um2,22193.7
sfe_slice_eco,die_area_um2,22844.2
sfe_slice_eco,excepted_endpoints,324
sfe_slice_eco,exceptions,12
sfe_slice_eco,hold_slack_ns,0.005273
sfe_slice_eco,max_delays_ns,0.941
sfe_slice_eco,period_ns,0.941
sfe_slice_eco,power_mw,49.4182
sfe_slice_eco,setup_slack_ns,0.009235
sfe_slice_eco,synth_cells,71332
sfe_slice_eco,timed_endpoints,22500
sfe_slice_eco,wire_length_um,413211
sfe_top,bench_latency_cycles,10
sfe_top,bench_samples_per_cycle,32
sfe_top,cell_area_um2,1826.68
sfe_top,core_area_um2,114946
sfe_top,die_area_um2,116871
sfe_top,excepted_endpoints,364
sfe_top,exceptions,16
sfe_top,hold_slack_ns,0.007546
sfe_top,max_delays_ns,0.941
sfe_top,period_ns,0.941
sfe_top,power_mw,226.303
sfe_top,setup_slack_ns,0.030412
sfe_top,synth_cells,4746
sfe_top,timed_endpoints,11226
sfe_top,wire_length_um,194325
sfe_top_eco,bench_latency_cycles,10
sfe_top_eco,bench_samples_per_cycle,32
sfe_top_eco,cell_area_um2,1827.85
sfe_top_eco,core_area_um2,114946
sfe_top_eco,die_area_um2,116871
sfe_top_eco,excepted_endpoints,364
sfe_top_eco,exceptions,16
sfe_top_eco,hold_slack_ns,0.012318
sfe_top_eco,max_delays_ns,0.941
sfe_top_eco,period_ns,0.941
sfe_top_eco,power_mw,226.407
sfe_top_eco,setup_slack_ns,0.010723
sfe_top_eco,synth_cells,4746
sfe_top_eco,timed_endpoints,11226
sfe_top_eco,wire_length_um,192424
sfe_update,bench_latency_cycles,10
sfe_update,bench_samples_per_cycle,32
sfe_update,cell_area_um2,1338.43
sfe_update,core_area_um2,3254.98
sfe_update,die_area_um2,3606.87
sfe_update,excepted_endpoints,332
sfe_update,exceptions,12
sfe_update,hold_slack_ns,0.012073
sfe_update,max_delays_ns,0.941
sfe_update,period_ns,0.941
sfe_update,power_mw,17.0072
sfe_update,setup_slack_ns,0.0248
sfe_update,synth_cells,7955
sfe_update,timed_endpoints,7356
sfe_update,wire_length_um,46243.2
sfe_update_eco,bench_latency_cycles,10
sfe_update_eco,bench_samples_per_cycle,32
sfe_update_eco,cell_area_um2,1338.43
sfe_update_eco,core_area_um2,3254.98
sfe_update_eco,die_area_um2,3606.87
sfe_update_eco,excepted_endpoints,332
sfe_update_eco,exceptions,12
sfe_update_eco,hold_slack_ns,0.012073
sfe_update_eco,max_delays_ns,0.941
sfe_update_eco,period_ns,0.941
sfe_update_eco,power_mw,17.0072
sfe_update_eco,setup_slack_ns,0.0248
sfe_update_eco,synth_cells,7955
sfe_update_eco,timed_endpoints,7356
sfe_update_eco,wire_length_um,46243.2
