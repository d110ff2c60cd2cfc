# CAMERA
if {$mode eq "shift"} {
  set camera_in [expr {0.3 * $clk_period}]
  set reference_in [expr {0.3 * $clk_period}]
  set reference_out [expr {0.3 * $clk_period}]
  set stream_out [expr {0.3 * $clk_period}]
} else {
  set camera_in 3.3
  set reference_in 4.0
  set reference_out 4.0
  set stream_out 3.0
}

set camera_ports [get_ports {cam_valid cam_sol cam_sof cam_data[*]}]
set_input_delay -max $camera_in {*}$core_clock $camera_ports
set_input_delay -min 0.0 {*}$core_clock $camera_ports

# REFERENCE FILL
set reference_inputs [get_ports {ref_valid ref_sol ref_sof ref_data[*]}]
set_input_delay -max $reference_in {*}$core_clock $reference_inputs
set_input_delay -min 0.0 {*}$core_clock $reference_inputs
set_output_delay -max $reference_out {*}$core_clock [get_ports ref_ready]
set_output_delay -min 0.0 {*}$core_clock [get_ports ref_ready]

# ALIGNED AND SEGMENT WORDS
set stream_ports [get_ports {align_valid align_sol align_data[*] segment_valid segment_data[*]}]
set_output_delay -max $stream_out {*}$core_clock $stream_ports
set_output_delay -min 0.0 {*}$core_clock $stream_ports
