kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["align_*", "segment_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_row_cycles"
max = 544

[[goal]]
figure = "bench_latency_cycles"
max = 48

[[goal]]
figure = "die_area_um2"
max = 4190000
