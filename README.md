# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Routed top level](runs/2026-12-23-pcd_top-gds.png)

The picture is the top after detailed routing and fill (run `2026-12-23-pcd_top-gds`, scripts of 060e776 with the detailed routing stage of dec7353): two rows of four engines, each drawn with its power grid, around the horizontal spine, whose cells and fill cover the rest of the core. Ingress enters on the south edge, where the band under the bottom engines holds the ingress pin registers at the three channel mouths, and egress leaves on the north edge.

## Status

The design is **not signed off**. RTL freeze is declared (see below).

The engine (`pcd_engine`) is routed to GDS with its hand-off views. Its whole `signoff` run on the engine that `make` built at 8 threads from the scripts of 060e776 (whose engine path is that of 303c4ac) gives SIGNOFF OPEN: every item passes but the mutant score, 25 of 30 caught, where none of the five survivors changes a port (run `2026-12-23-pcd_top-gds`). The same scripts at 6 threads had left setup -2.4 ps at SS and four scan-chain end pins over the slew limit, so the engine's timing and slew closure rest on the routed result of one thread count and are thin (FF hold +3.7 ps).

The top (`pcd_top`) is routed to GDS by `make` from a clean build folder on that engine (run `2026-12-23-pcd_top-gds`): 6 router markers, all shorts on M6 at one engine's edge, and after extraction setup -151.6 ps at SS (TNS -31.2 ns) and hold -78.8 ps at SS and -92.1 ps at FF. The routed clock tree spreads the spine's registers over 255.5 ps at SS, where the clock tree stage had estimated about 76 ps. Its whole `signoff` run on that database gave SIGNOFF FAIL, with 15 groups passed and every failed item listed in `signoff/pending`. It found that the clock tree stage's skew step had moved 878 gated registers of the egress buffers onto taps of the free tree, which changes what they hold, so equivalence and the gate-level bench fail on this netlist. The skew step now takes taps only on a register's own gated branch, and the clock tree stage stops when any register's clock gating changes (1513286). The top has not yet been routed again with that fix, so it has no valid routed netlist. The flat timing (`make check-flat`) ran on the routed database at both corners in both modes and misses setup by 151.6 ps at SS and hold by 102.7 ps.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 346.4 Gb/s | bench `+test=workload`, RTL at 888.8 ps, 35ceeb3 |
| Bench runs | all pass | 11 of 11 pass (14 items) | `signoff run --only bench` at both levels, 1c0f171 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | `signoff run --only coverage` at both levels, 1c0f171 |
| Mutants caught, all and control | 85% and 70% | top 93% and 95%, engine 83% and 90% | `signoff run --only mutants` at both levels, 1c0f171; the engine's miss stands in `signoff/pending` |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,385 at 8 positions (12,102 flops), 65,582 placed after routing | `2026-12-23-pcd_top-gds`, 060e776 |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,406 without buffers, 60,092 placed (17,527 flops) | `2026-12-23-pcd_top-route`, 39c7f9b |
| Engine utilization, shape | 54%, near-square | 53.67% routed; 172.3 x 173.9 um core, aspect 0.991 | `check_targets.tcl` on `2026-12-23-pcd_top-gds`, 060e776 |
| Engine setup and hold, routed, both modes | no violation | SS setup +24.9 ps, FF hold +3.7 ps (37 of 37 items) | `2026-12-23-pcd_top-gds`, 060e776 |
| Engine RTL match of the final netlist | every register paired and equal | pass | `2026-12-23-pcd_top-gds`, 060e776 |
| Engine max transition | 150 ps | 0 pins over (worst 142.2 ps at SS) | `2026-12-23-pcd_top-gds`, 060e776 |
| Engine static IR drop | 1.0% | 0.50% | `2026-12-23-pcd_top-gds`, 060e776 |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 items | `2026-12-23-pcd_top-gds`, 060e776 |
| Engine port skew | within 44 ps of the mean | 20.6 ps at SS | `2026-12-23-pcd_top-gds`, 060e776 |
| Engine hold buffers | under 10% of cell area | 4.06% | `check_targets.tcl` on `2026-12-23-pcd_top-gds`, 060e776 |
| Engine SLVT | at most 35% of cells | 4.3% | `check_targets.tcl` on `2026-12-23-pcd_top-gds`, 060e776 |
| Engine B0 exposure (own check) | under 4% of instances | 791 of 2,623 allowed (773 nets over 100 ps, 18 endpoints under 5 ps) | `check_targets.tcl` on `2026-12-23-pcd_top-gds`, 060e776 |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS +39.6 ps, TNS 0 | `2026-12-23-pcd_top-gds`, 060e776 and dec7353 |
| Top clock tree | balanced to the engines' leaves, port registers within 44 ps of the mean | engines' leaves from -6.9 to +30.7 ps of the spine's mean at SS; spine registers over 255.5 ps at SS and 185.1 ps at FF once routed (`flow/clock_report.tcl`); the skew step broke the clock gating of 878 registers, fixed since | `2026-12-23-pcd_top-gds`, 060e776 and dec7353; stands in `signoff/pending` |
| Top timing, routed and extracted, both modes | no violation | SS setup -151.6 ps on 882 endpoints (TNS -31.1 ns), hold -79.7 ps at SS and -91.8 ps at FF on 1,185 endpoints, `rst_n` recovery -51.7 ps | `signoff run` on `2026-12-23-pcd_top-gds`, 060e776 and dec7353; stands in `signoff/pending` |
| Top max transition, port buffers | 150 ps | 1,683 pins over at SS (worst `scan_en_tree_2_1/A` 525.6 ps); 83 ports meet logic with no buffer | same; stands in `signoff/pending` |
| Top port skew | within 44 ps of the mean | 79.2 ps at SS, 92 of 1,062 port registers over | same; stands in `signoff/pending` |
| Top B0 exposure (own check) | under 4% of instances | 6,871 of 3,273 allowed (5,222 nets over 100 ps, 1,649 endpoints under 5 ps) | `make checks` on the routed top of `2026-12-23-pcd_top-gds`, 060e776 and dec7353; stands in `signoff/pending` |
| Top hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 7.23% of cell area, SLVT 7.9% | `make checks` on the routed top of `2026-12-23-pcd_top-gds`, 060e776 and dec7353 |
| Channels between engines | at most 12 um | widest 11.526 um | `make checks` on the routed top of `2026-12-23-pcd_top-gds`, 060e776 and dec7353 |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 474 | `make checks` on the routed engine and the routed top of `2026-12-23-pcd_top-gds` |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains (13,851 bits) and spine 37 chains (19,906 bits) on the routed netlists | `make checks` on `2026-12-23-pcd_top-gds`, 060e776 and dec7353 |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels (engine 48 edges, top 56) | `make checks` on the synthesized netlists of `2026-12-23-pcd_top-gds`, 060e776 |
| Top routing, equivalence, IR, DRC, LVS | no violation | 6 router markers (M6 shorts at `u_engine_2`); DRC only M6.AUX.3, 4 bends at those markers (669 windows); LVS 1 short there; equivalence, RTL match and gate-level bench fail on the netlist of the broken clock gating, so power and IR drop could not run | `signoff run` on `2026-12-23-pcd_top-gds`, 060e776 and dec7353; stands in `signoff/pending` |
| Top flat timing with every engine (own check) | no violation | func: setup -151.6 ps at SS, hold -102.7 ps at SS and -95.9 ps at FF; across the engine boundary setup -143.6 ps at SS and hold -24.9 ps at FF; scan_shift: setup -20.2 ps, hold -99.2 ps at SS | `make check-flat` on `2026-12-23-pcd_top-gds`, dfbc2b6; stands in `signoff/pending` |

## RTL freeze

RTL freeze is declared with the RTL as it stands at commit fd7ec52, whose last RTL change is 35ceeb3. The runs of `2026-12-23-pcd_top-route` call for no RTL change: every open timing and electrical item is a placement, clock tree or repair fault of the flow, and the egress paths from the port buffers to the output stages no longer appear among the top's worst paths after its clock tree. From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit message and in a run record under `runs/`. The failing paths of the routed top (run `2026-12-23-pcd_top-gds`), the configuration broadcast to the far engines and the egress read multiplexers, may call for RTL changes, and none has been made yet. Coverage at 90% of lines and branches runs in CI at both levels (`make ci`).

## Open items

- The top's netlist from run `2026-12-23-pcd_top-gds` is not equivalent to its synthesized netlist: the clock tree stage's skew step moved 878 gated registers of the egress buffers, and 11 free ones, to clock taps on other branches. The fixed step keeps each register on its own gated branch, and the clock tree stage now fails when any register's gating changes (`Figure cts_gating_changed`), which reported 878 on that run's database. Both levels must be built again, since the engine's clock tree stage reads the same step.
- The routed top's clock tree is far wider than its estimate: the spine's registers span 255.5 ps at SS once routed. The failing paths on the global route are the configuration broadcast to the far engines (-203.9 ps, a 225 ps wire in a chain of seven buffers), the egress read multiplexers (`read_select` to `pin_data` and `skid_data`, up to -174.8 ps, with the output stage clocked 135 ps before the buffer), the enables of the egress entries' split clock gates (up to -183.7 ps), and the egress entries' write data from the crossbar (372 endpoints). After extraction the top misses setup by 151.6 ps (TNS -31.2 ns) and hold by 92.1 ps at FF.
- The reset input's recovery path misses by 36.8 ps at SS, because `set_max_delay -ignore_clock_latency` on `rst_n` still counts the clock latency of the register that its input delay names (about 670 ps). The constraint must be written without that reference.
- The top's detailed route leaves 6 markers, shorts on M6 where two signal nets enter the obstruction of `u_engine_2` at its east edge.
- The top's database holds the engine's placement abstract, whose LEF lacks the SLVT implant obstructions of the routed engine's LEF, so sign-off's macro check finds two differences. The routed engine's obstructions must be carried into the top's database before its final stage.
- The top's B0 exposure is 5,222 nets over 100 ps of slew at SS and 1,649 endpoints under 5 ps of hold at FF, against 3,273 allowed (4% of 81,846 instances), so A0's slew margin must be raised at the top.
- The top's functional crossings from `scan_in` into the engines' chains are listed as static in `signoff/pcd_top.toml`, which sign-off takes on the reason alone.
- Global routing of the top gives no capacity over an engine instance on any layer, M7 included. Its first route left 458 overflows after 15 congestion iterations in run `2026-12-23-pcd_top-gds`, and the repairs on placement estimates then leave none. Spreading the spine's cells (density 0.30, or routability-driven placement) raised one pass from 2,570 overflows to about 10,000, because scan enable groups and long-wire repair buffers then straddled the engines.
- The engine's scan chains end in a buffer at the last flop and one at the `scan_out` pin, and `repair_design` does not split the wire between them, up to about 120 um. At 6 threads four such pins broke the slew limit (worst 172.5 ps at SS, run `2026-12-23-pcd_top-signoff`), at 8 threads none did (run `2026-12-23-pcd_top-gds`). A repair stage on the routed database crashed in its detailed route in an earlier run (signal 11) and is not in the flow.
- Mutants: the engine catches 25 of 30 drawn over all modules. None of its five survivors changes a port for any legal input, as the verification page's Surviving mutants section argues for each, so no bench test can catch them (`signoff/pending`). The top passes with 28 of 30 and 19 of 20.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the 16 of the search alone, because words are written back in order behind a 4-word queue.
- The Chase unit and the column fold carry a third flip slot that a failing row never uses, since its winning pattern flips exactly two bits.
- The top's func constraints drop setup from `scan_in` (3f4e2a7). Its proof is the target check `scan_in loads other than SI`, the scan shift simulation and the kit's SE-conditioned SI checks. The check passes on the placed engine and on the top placed with it (0 other loads behind 253 ports), and fails on a bad input.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 15 min 24 s on an idle machine (commit b6f1543) and 27 min 41 s, 23 min 5 s, 24 min 41 s and 25 min 30 s with routing runs and trials beside it (commits 5ed9a1f, 2926d6a, fd7ec52 and ff9f7fc). On the replaced machine it took 20 min 11 s beside the engine's build (060e776) and 14 min 56 s beside the end of the top's sign-off run (8b35eee). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. From a clean folder on this machine (run `2026-12-23-pcd_top-gds`, 8 threads) the engine took 2 h 10 min to its views (routing 1 h 35 min, 28.1 GB), and the top's placement 12 min, its clock tree 13.6 min, its global routing and repairs 17 min, and its detailed routing 1 h 37 min (22.0 GB). Detailed routing of the top was killed for memory once when a sign-off run compiled its simulations beside it, so nothing large should run beside it. The engine's whole `signoff` run takes about 28 to 38 minutes at `-j 6`. `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

The project's own checks for what `signoff` does not measure are `make checks` (scan shift through every chain, a four-state simulation after reset, SLVT and hold-buffer shares, chain lengths, channel widths, utilization, IR split and B0 exposure) and `make check-flat` (the top timed flat with every engine's netlist and SPEF), described in `doc/checks.rst`. They are not part of CI.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the machine's `signoff` command, which reads `signoff/pcd_top.toml` and `signoff/pcd_engine.toml`. Only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification), interface, design review, verification, model and integration pages |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the simulation models of the macro and clock gate |
| `model/` | the Python reference model |
| `tests/` | the case generator, generated cases and unit tests of the engine and the Chase unit |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the flow settings |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run records and layout pictures |
