# CLOCKS
if {$mode eq "shift"} {
  set clk_period 40.0
  set reg_clk_period 40.0
} else {
  set clk_period 7.407
  set reg_clk_period 20.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every path between them goes through the register
# port's request and acknowledge synchronizers or the holding registers that they
# qualify, so the data path is bounded to the faster period and not checked for hold.
set crossing_bound [expr {min($clk_period, $reg_clk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check across the crossing, since the clocks are asynchronous. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
