# MODE
# func and shift are the sign-off modes. The flow runs in mode flow, which has the
# functional clocks but leaves scan_en and test_mode free, so that shift paths are
# timed and repaired together with the functional ones.
set mode flow
if {[info exists ::env(HREG_MODE)]} {
  set mode $::env(HREG_MODE)
}
if {$mode ni {func shift flow}} {
  error "unknown constraint mode $mode"
}

source constraints/clocks.sdc

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# DESIGN SLEW LIMIT
# 1.0 ns (13.5% of the clk period) keeps every input slew below the cell tables'
# 1.263 ns index, above which the slow tables have only one more point, at 2.5 ns,
# and delays rise steeply. Clock pins are held to 150 ps at the typical corner by
# the clock tree, not by this limit.
set_max_transition 1.0 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

source constraints/test.sdc
source constraints/core_ports.sdc
source constraints/register_port.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
