kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["drain*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["time_gray*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ctrl_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["drain*"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["time_gray*", "link_*"]
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_link_hits_per_cycle"
min = 0.8

[[goal]]
figure = "die_area_um2"
max = 3158100
