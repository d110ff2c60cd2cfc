# REGISTER PORT
if {$mode eq "shift"} {
  set register_in [expr {0.3 * $reg_clk_period}]
  set register_out [expr {0.3 * $reg_clk_period}]
} else {
  set register_in 10.0
  set register_out 10.0
}

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -max $register_in {*}$port_clock $register_inputs
set_input_delay -min 0.0 {*}$port_clock $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -max $register_out {*}$port_clock $register_outputs
set_output_delay -min 0.0 {*}$port_clock $register_outputs
