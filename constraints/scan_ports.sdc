# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on reg_clk. The ports carry 30% of their
# clock's period in every mode, since the tester owns both sides.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay -max [expr {0.3 * $clk_period}] {*}$core_clock $core_scan_in
set_input_delay -min 0.0 {*}$core_clock $core_scan_in
set_output_delay -max [expr {0.3 * $clk_period}] {*}$core_clock $core_scan_out
set_output_delay -min 0.0 {*}$core_clock $core_scan_out

set_input_delay -max [expr {0.3 * $reg_clk_period}] {*}$port_clock [get_ports {scan_in[7]}]
set_input_delay -min 0.0 {*}$port_clock [get_ports {scan_in[7]}]
set_output_delay -max [expr {0.3 * $reg_clk_period}] {*}$port_clock [get_ports {scan_out[7]}]
set_output_delay -min 0.0 {*}$port_clock [get_ports {scan_out[7]}]
