name,figure,value
huallaga_reg,bench_latency_cycles,44
huallaga_reg,bench_row_cycles,544
huallaga_reg,cell_area_um2,1.73646e+06
huallaga_reg,core_area_um2,4.09926e+06
huallaga_reg,die_area_um2,4.18786e+06
huallaga_reg,excepted_endpoints,2740
huallaga_reg,exceptions,11
huallaga_reg,hold_slack_ns,0.045527
huallaga_reg,max_delays_ns,67.407
huallaga_reg,period_ns,7.407
huallaga_reg,power_mw,152.376
huallaga_reg,setup_slack_ns,0.015466
huallaga_reg,synth_cells,114314
huallaga_reg,timed_endpoints,75458
huallaga_reg,wire_length_um,5.79917e+06
