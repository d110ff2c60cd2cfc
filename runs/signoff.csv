name,figure,value
huallaga_reg,bench_latency_cycles,44
huallaga_reg,bench_row_cycles,544
huallaga_reg,cell_area_um2,1.76786e+06
huallaga_reg,core_area_um2,4.10011e+06
huallaga_reg,die_area_um2,4.18872e+06
huallaga_reg,excepted_endpoints,2352
huallaga_reg,exceptions,12
huallaga_reg,hold_slack_ns,-0.604416
huallaga_reg,max_delays_ns,67.407
huallaga_reg,period_ns,7.407
huallaga_reg,power_mw,148.143
huallaga_reg,setup_slack_ns,-3.54772
huallaga_reg,synth_cells,113849
huallaga_reg,timed_endpoints,59965
huallaga_reg,wire_length_um,6.05973e+06
