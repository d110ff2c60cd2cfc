name,figure,value
huallaga_reg,bench_latency_cycles,44
huallaga_reg,bench_row_cycles,544
huallaga_reg,cell_area_um2,1.72733e+06
huallaga_reg,core_area_um2,4.09926e+06
huallaga_reg,die_area_um2,4.18786e+06
huallaga_reg,excepted_endpoints,2760
huallaga_reg,exceptions,11
huallaga_reg,hold_slack_ns,0.050189
huallaga_reg,max_delays_ns,67.407
huallaga_reg,period_ns,7.407
huallaga_reg,power_mw,138.619
huallaga_reg,setup_slack_ns,0.062597
huallaga_reg,synth_cells,116458
huallaga_reg,timed_endpoints,76248
huallaga_reg,wire_length_um,5.90346e+06
huallaga_reg_eco,bench_latency_cycles,44
huallaga_reg_eco,bench_row_cycles,544
huallaga_reg_eco,cell_area_um2,1.74605e+06
huallaga_reg_eco,core_area_um2,4.09926e+06
huallaga_reg_eco,die_area_um2,4.18786e+06
huallaga_reg_eco,eco_changed_pct,3.64749
huallaga_reg_eco,eco_moved_pct,2.35594
huallaga_reg_eco,excepted_endpoints,2760
huallaga_reg_eco,exceptions,11
huallaga_reg_eco,hold_slack_ns,0.050742
huallaga_reg_eco,max_delays_ns,67.407
huallaga_reg_eco,period_ns,7.407
huallaga_reg_eco,power_mw,141.104
huallaga_reg_eco,setup_slack_ns,0.031037
huallaga_reg_eco,synth_cells,116458
huallaga_reg_eco,timed_endpoints,76248
huallaga_reg_eco,wire_length_um,5.91963e+06
