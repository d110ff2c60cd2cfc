# RESETS
# rst_n and reg_rst_n are asynchronous. In functional mode each reaches only its
# synchronizer, and in test mode it drives its domain's registers through the bypass.

# rst_n: asynchronous pin, bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n: asynchronous assertion, no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n: asynchronous pin, bounded to one reg_clk period.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n: asynchronous assertion, no hold relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]
