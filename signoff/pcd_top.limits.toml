kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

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

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ing*_credit"]
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["egr*_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_throughput_gbps"
min = 307.2

[[goal]]
figure = "die_area_um2"
max = 335000
