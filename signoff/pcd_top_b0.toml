include = "signoff/pcd_top.limits.toml"
design = "designs/pcd_top.json"
patience = 4

# The build folder, which -D build=FOLDER changes
[vars]
build = "build"

# The B0 netlist is proved equal to the A0 one, scan included
[files]
synth = "$build/pcd_top/6_final.v"
odb = "$build/pcd_top_b0/6_final.odb"
gds = "$build/pcd_top_b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcd_top_b0.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcd_top_b0.sdc"]

[frozen]
start = "$build/pcd_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 top, which may resize, buffer and move cells but keeps the floorplan, pins, function, clock tree and the one engine master"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Every placement is the B0 engine, whose own B0 run the levels check reads
[[macro]]
name = "pcd_engine"
lef = "$build/pcd_engine_b0/pcd_engine.lef"
gds = "$build/pcd_engine_b0/6_final.gds"
lib = { slow = "$build/pcd_engine_b0/pcd_engine_SS.lib", fast = "$build/pcd_engine_b0/pcd_engine_FF.lib", typical = "$build/pcd_engine_b0/pcd_engine_TT.lib" }
report = "$build/signoff/pcd_engine_b0/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block's asynchronous reset enters the two-flop synchroniser pcd_reset_sync"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine_*.scan_in"]
modes = ["func"]
reason = "the scan inputs are held by the tester and carry nothing in func, where the engines' chains behind them are held off by scan_en at 0; they shift only in scan_shift, which is timed on its own"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the A0 netlist that B0 is compared with already has its scan flops and chains"

# The engine's own run draws its mutants, with this same bench, so the top draws only the spine's.
[[mutants.keep]]
module = "pcd_engine"
reason = "the engine is a hardened block whose mutants are drawn and caught in its own sign-off run with this bench"

# B0 timing: hold uncertainty raised to 10 ps
# The locked limits already set max_slew_ns, which an included value cannot tighten here, so the 100 ps limit of B0
# comes from set_max_transition in the B0 constraints, which the electrical check also reads.
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.027]

# Functional ports keep their budgets while scan shifts, so the shift mode times them alike
[[timing.port]]
name = ["ing*_credit"]
modes = ["scan_shift"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["ing*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["egr*_ready"]
modes = ["scan_shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["egr*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.400]

# The scan inputs carry nothing in func; their nominal delay only keeps the first flop of each chain constrained
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.050]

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
