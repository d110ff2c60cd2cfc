name,figure,value
huallaga_reg,bench_latency_cycles,44
huallaga_reg,bench_row_cycles,544
huallaga_reg,cell_area_um2,1.73494e+06
huallaga_reg,core_area_um2,4.09926e+06
huallaga_reg,die_area_um2,4.18786e+06
huallaga_reg,excepted_endpoints,2758
huallaga_reg,exceptions,11
huallaga_reg,hold_slack_ns,0.050069
huallaga_reg,max_delays_ns,67.407
huallaga_reg,period_ns,7.407
huallaga_reg,power_mw,138.714
huallaga_reg,setup_slack_ns,0.056834
huallaga_reg,synth_cells,116458
huallaga_reg,timed_endpoints,76247
huallaga_reg,wire_length_um,5.91495e+06
huallaga_reg_eco,bench_latency_cycles,44
huallaga_reg_eco,bench_row_cycles,544
huallaga_reg_eco,cell_area_um2,1.75367e+06
huallaga_reg_eco,core_area_um2,4.09926e+06
huallaga_reg_eco,die_area_um2,4.18786e+06
huallaga_reg_eco,eco_changed_pct,3.59599
huallaga_reg_eco,eco_moved_pct,2.31531
huallaga_reg_eco,excepted_endpoints,2758
huallaga_reg_eco,exceptions,11
huallaga_reg_eco,hold_slack_ns,0.054083
huallaga_reg_eco,max_delays_ns,67.407
huallaga_reg_eco,period_ns,7.407
huallaga_reg_eco,power_mw,141.197
huallaga_reg_eco,setup_slack_ns,0.022126
huallaga_reg_eco,synth_cells,116458
huallaga_reg_eco,timed_endpoints,76247
huallaga_reg_eco,wire_length_um,5.93091e+06
