kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.8888

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.027]

[[goal]]
figure = "die_area_um2"
max = 31000
