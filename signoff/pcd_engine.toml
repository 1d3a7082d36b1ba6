include = "signoff/pcd_engine.limits.toml"
design = "designs/pcd_engine.json"

# The build folder, which -D build=FOLDER changes
[vars]
build = "build"

[files]
synth = "$build/pcd_engine/1_synth.v"
odb = "$build/pcd_engine/6_final.odb"
gds = "$build/pcd_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcd_engine.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcd_engine.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]", "cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]", "cfg_data[56]", "cfg_data[57]", "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]", "cfg_data[63]"]
reason = "the configuration bus carries a write's 64-bit data field, and no engine register is wider than 48 bits, as the interface specification lists under Configuration registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Engine port budgets: every engine port is registered at its pin and the spine keeps 600 ps of each crossing.
# An input behind the ingress crossbar changes at least 30 ps after the clock, one straight from a spine register
# from the clock on.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["rst_n", "cfg_*", "egr_credit", "ctl_wait_ok", "ctl_wait_no", "ctl_close_ack", "ctl_release"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]

# Coverage exclusions
[[coverage.exclude]]
module = "pcd_chase_eval"
text = ["end else if (cost_subtract[lane]) begin"]
reason = "the Chase unit only receives failing rows (parity 0, syndrome not 0), where only a single-flip pattern has odd parity, and its error position equals that flip only for a syndrome of 0, so no pattern ever cancels one of its flips"

[[coverage.exclude]]
module = "pcd_eng_pass"
text = ["if (chase_result_valid && !chase_result_corrected) begin"]
reason = "every row that reaches the Chase unit is failing and so has even parity, which makes each single-flip pattern valid, so every Chase result is a correction"

[[coverage.exclude]]
module = "pcd_eng_ctrl"
text = ["if (header_end) begin"]
reason = "the ingress port drops a page read whose header beat carries last and reports it from the spine with reason 4, so no engine receives a page read header that ends its packet"
