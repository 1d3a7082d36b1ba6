include = "signoff/pcd_engine.limits.toml"
design = "designs/pcd_engine.json"

# The build folder, which -D build=FOLDER changes
[vars]
build = "build"

# The B0 netlist is proved equal to the A0 one, scan included
[files]
synth = "$build/pcd_engine/6_final.v"
odb = "$build/pcd_engine_b0/6_final.odb"
gds = "$build/pcd_engine_b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcd_engine_b0.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcd_engine_b0.sdc"]

[frozen]
start = "$build/pcd_engine/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 engine, which may resize, buffer and move cells but keeps the floorplan, pins, function and clock tree"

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
stage = "synthesis"
reason = "the A0 netlist that B0 is compared with already has its scan flops and chains"

# B0 timing: hold uncertainty raised to 10 ps
# The locked limits already set max_slew_ns, which an included value cannot tighten here, so the 100 ps limit of B0
# comes from set_max_transition in the B0 constraints, which the electrical check also reads.
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.027]

# Engine port budgets, as in A0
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
