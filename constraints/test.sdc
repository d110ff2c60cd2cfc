# TEST CONTROLS
if {$mode eq "func"} {
  # Functional mode: scan muxes select functional data.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: clock gates follow their enables and resets come from the synchronizers.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: scan_en is an input with the shift budget, so that its tree and
  # the capture cycle with test_mode set are timed at the shift clock.
  set_input_delay -max [expr {0.3 * $clk_period}] {*}$core_clock [get_ports scan_en]
  set_input_delay -min 0.0 {*}$core_clock [get_ports scan_en]
  # Shift mode: clock gates are open and the reset pins drive the registers directly.
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_input_delay -max [expr {0.3 * $clk_period}] {*}$core_clock [get_ports {scan_en test_mode}]
  set_input_delay -min 0.0 {*}$core_clock [get_ports {scan_en test_mode}]
  # Flow mode only: scan_en and test_mode change at the shift clock's pace, about
  # five core periods, so their trees are sized for that and not for 135 MHz.
  set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
  # Flow mode only: hold stays at the launch edge.
  set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]
  # Flow mode only: scan_en also gates scan_out[7], whose chain shifts on
  # reg_clk. It is steady while that chain shifts, so the crossing is not timed.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[7]}]
}
