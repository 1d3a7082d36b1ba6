# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Routed top level](runs/2026-12-24-pcd_top-rebuild.png)

The picture is the top after detailed routing and fill (run `2026-12-24-pcd_top-rebuild`, scripts of 8be356c): two rows of four engines, each drawn with its power grid, around the horizontal spine, whose cells and fill cover the rest of the core. Ingress enters on the south edge, where the band under the bottom engines holds the ingress pin registers at the three channel mouths, and egress leaves on the north edge.

## Status

The design is **not signed off**. RTL freeze is declared (see below).

The engine (`pcd_engine`) is routed to GDS with its hand-off views by `make` at 8 threads (run `2026-12-24-pcd_top-rebuild`, scripts of 8be356c), and a repair stage on its extracted routes now follows detailed routing (run `2026-12-24-pcd_engine-repair`, scripts of eeb06b3). The stage swaps one hold buffer on the input `cfg_data[4]` to a faster Vt in place, which turns the setup miss of 0.9 ps at SS into +21.0 ps with hold at FF unchanged at +4.0 ps. Its whole `signoff` run on the repaired engine gives SIGNOFF OPEN with 26 groups passed. The only open item is the mutant score (25 of 30), where none of the five survivors changes a port.

The top (`pcd_top`) is routed to GDS by `make` on the engine before its repair stage, with the fixed skew step, port buffers, the corrected reset constraint and shared tap buffers (run `2026-12-24-pcd_top-rebuild`): no register's clock gating changed in the clock tree stage, 2 router markers (one M6 short over `u_engine_2`), and after extraction setup -156.7 ps at SS (TNS -54.6 ns) and hold -97.1 ps at SS and -89.4 ps at FF. The routed clock tree spreads the spine's registers over 303.7 ps at SS, where the clock tree stage estimated -40.2 to +55.4 ps. Its whole `signoff` run gives SIGNOFF FAIL with 16 groups passed: equivalence, the gate-level bench, the macro views and the port buffers now pass, and every open item stands in `signoff/pending`. Power and IR drop cannot run because the locked top limits give the SRAMs a macro power although at the top they sit inside the engines. `make check-flat` on this database gives the figures below in both modes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 346.4 Gb/s | bench `+test=workload`, RTL at 888.8 ps, 35ceeb3 |
| Bench runs | all pass | 11 of 11 pass (14 items) | `signoff run --only bench` at both levels, 1c0f171 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | `signoff run --only coverage` at both levels, 1c0f171 |
| Mutants caught, all and control | 85% and 70% | top 93% and 95%, engine 83% and 90% | `signoff run --only mutants` at both levels, 1c0f171; the engine's miss stands in `signoff/pending` |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,385 at 8 positions (12,102 flops), 65,516 placed after routing | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,406 without buffers, 60,092 placed (17,527 flops) | `2026-12-23-pcd_top-route`, 39c7f9b |
| Engine utilization, shape | 54%, near-square | 53.65% routed; 172.3 x 173.9 um core, aspect 0.991 | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine setup and hold, routed, both modes | no violation | SS setup +21.0 ps, FF hold +4.0 ps (36 of 36 items) | `2026-12-24-pcd_engine-repair`, eeb06b3 |
| Engine RTL match of the final netlist | every register paired and equal | pass | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine max transition | 150 ps | 0 pins over (worst 144.5 ps at SS) | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine static IR drop | 1.0% | 0.50% | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 items | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine port skew | within 44 ps of the mean | 21.0 ps at SS | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine hold buffers | under 10% of cell area | 4.00% | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine SLVT | at most 35% of cells | 4.3% | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine B0 exposure (own check) | under 4% of instances | 772 of 2,620 allowed (767 nets over 100 ps, 5 endpoints under 5 ps) | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS -4.9 ps, TNS -4.9 ps (credit output of ingress port 0) | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Top clock tree | balanced to the engines' leaves, port registers within 44 ps of the mean | clock tree stage: port registers from -16.3 to +21.8 ps of the mean at SS, no register's gating changed; routed: engines' leaves from -32.2 to -2.2 ps of the spine's mean at SS, spine registers over 303.7 ps at SS and 194.8 ps at FF (`flow/clock_report.tcl`) | `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top timing, routed and extracted, both modes | no violation | SS setup -156.7 ps on 1,125 endpoints (TNS -55.1 ns), hold -97.1 ps at SS on 541 endpoints; `rst_n` recovery passes | `signoff run` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top max transition, port buffers | 150 ps | 1,414 pins over at SS (worst 484.6 ps); every port buffered | same; stands in `signoff/pending` |
| Top port skew | within 44 ps of the mean | 111.0 ps at SS, 534 of 1,062 port registers over | same; stands in `signoff/pending` |
| Top B0 exposure (own check) | under 4% of instances | 8,694 of 3,229 allowed (4,991 nets over 100 ps, 3,703 endpoints under 5 ps) | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 6.51% of cell area, SLVT 7.9% | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Channels between engines | at most 12 um | widest 11.526 um | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 474 | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains (13,851 bits) and spine 37 chains (19,906 bits) on the routed netlists | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels (engine 48 edges, top 56) | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Top routing, equivalence, IR, DRC, LVS | no violation | 2 router markers (one M6 short over `u_engine_2`); DRC only M6.AUX.3, 2 bends there (669 windows); LVS 1 short; equivalence and gate-level bench pass; RTL match leaves 86 registers unpaired; power and IR not run (macro power setting refused) | `signoff run` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top flat timing with every engine (own check) | no violation | func: setup -156.7 ps at SS, hold -97.1 ps at SS and -89.4 ps at FF; across the engine boundary setup -103.7 ps at SS and hold -85.0 ps at SS; scan_shift: setup met, hold -57.4 ps at SS and -75.3 ps at FF | `make check-flat` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |

## RTL freeze

RTL freeze is declared with the RTL as it stands at commit fd7ec52, whose last RTL change is 35ceeb3. The runs of `2026-12-23-pcd_top-route` call for no RTL change: every open timing and electrical item is a placement, clock tree or repair fault of the flow, and the egress paths from the port buffers to the output stages no longer appear among the top's worst paths after its clock tree. From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit message and in a run record under `runs/`. The failing paths of the routed top (run `2026-12-23-pcd_top-gds`), the configuration broadcast to the far engines and the egress read multiplexers, may call for RTL changes, and none has been made yet. Coverage at 90% of lines and branches runs in CI at both levels (`make ci`).

## Open items

- The engine's repair stage on the routed database mends setup only by Vt swaps in place. A repair that adds or moves cells needs the detailed router on the routed database, which stopped twice on the SE pin of an untouched scan flop (DRT-1231, run `2026-12-24-pcd_engine-repair`), so that path of the stage has never completed. The top does not use the stage yet.
- The top's database in the build folder was built on the engine's views before its repair stage. The swap changes those views, so `make` starts the top again from its clock tree stage, and every top figure here is from run `2026-12-24-pcd_top-rebuild`.
- A second repair on the top's global-route estimates, and a slew margin of 35% for B0, were tried at global route (run `2026-12-24-pcd_top-grt-trials`). The higher margin cost 61 ps of setup at SS, and the second `repair_design` showed no progress in about 43 minutes inside the incremental route, so neither is in the flow.
- The routed top's clock tree is far wider than its estimate: the spine's registers span 303.7 ps at SS once routed, against -40.2 to +55.4 ps after the clock tree stage. Long tap wires of the skew step run side by side at minimum spacing and couple (up to 2.6 times their estimated delay). A double-spacing rule set before global routing kept the router in its relaxation loop for over 56 minutes, so it is off; it must be set after global routing.
- The routing stage's repairs read placement estimates whenever the first global route leaves overflow (861 in run `2026-12-24-pcd_top-rebuild`), so nets that the router takes around the engines are not repaired: the worst setup path carries a 215.8 ps wire, and the first routed top had 1,345 pins over the slew limit on its global route.
- After extraction the top misses setup by 156.7 ps at SS (TNS -54.6 ns) and hold by 97.1 ps at SS and 89.4 ps at FF. On the global route, 506 of the 987 failing endpoints are the ingress pin registers, 208 the dispatcher's retry timers fed from the egress stages, and 69 the egress buffer entries.
- The flow reads the port budgets from one reference register for both corners, and at FF that register (a gated egress entry) stands 47 ps before the mean, so the flow's fast-corner hold on the ingress inputs is more pessimistic than sign-off's, which picks its reference at each corner.
- The top's detailed route leaves one short: `net68193` runs 172 um on M6 over the south part of `u_engine_2` and touches the engine's VDD wire.
- The top's B0 exposure is 4,991 nets over 100 ps of slew at SS and 3,703 endpoints under 5 ps of hold at FF, against 3,229 allowed (4% of 80,743 instances), so A0's slew margin must be raised at the top.
- The top's functional crossings from `scan_in` into the engines' chains are listed as static in `signoff/pcd_top.toml`, which sign-off takes on the reason alone.
- Global routing of the top gives no capacity over an engine instance on any layer, M7 included. Its first route left 458 overflows after 15 congestion iterations in run `2026-12-23-pcd_top-gds`, and the repairs on placement estimates then leave none. Spreading the spine's cells (density 0.30, or routability-driven placement) raised one pass from 2,570 overflows to about 10,000, because scan enable groups and long-wire repair buffers then straddled the engines.
- The engine's scan chains end in a buffer at the last flop and one at the `scan_out` pin, and `repair_design` does not split the wire between them, up to about 120 um. At 6 threads four such pins broke the slew limit (worst 172.5 ps at SS, run `2026-12-23-pcd_top-signoff`), at 8 threads none did (run `2026-12-23-pcd_top-gds`). A repair on the routed database crashed in its detailed route in an earlier run (signal 11), and the engine's repair stage now in the flow mends setup by Vt swaps only, so it cannot split these wires.
- Mutants: the engine catches 25 of 30 drawn over all modules. None of its five survivors changes a port for any legal input, as the verification page's Surviving mutants section argues for each, so no bench test can catch them (`signoff/pending`). The top passes with 28 of 30 and 19 of 20.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the 16 of the search alone, because words are written back in order behind a 4-word queue.
- The Chase unit and the column fold carry a third flip slot that a failing row never uses, since its winning pattern flips exactly two bits.
- The top's func constraints drop setup from `scan_in` (3f4e2a7). Its proof is the target check `scan_in loads other than SI`, the scan shift simulation and the kit's SE-conditioned SI checks. The check passes on the placed engine and on the top placed with it (0 other loads behind 253 ports), and fails on a bad input.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 15 min 24 s on an idle machine (commit b6f1543) and 27 min 41 s, 23 min 5 s, 24 min 41 s and 25 min 30 s with routing runs and trials beside it (commits 5ed9a1f, 2926d6a, fd7ec52 and ff9f7fc). On the replaced machine it took 20 min 11 s beside the engine's build (060e776) and 14 min 56 s beside the end of the top's sign-off run (8b35eee), 18 min 5 s beside the engine's sign-off run and the top's clock tree stage (4608519), and 15 min 31 s beside the top's clock tree stage (22f65a2). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, a timing repair on its extracted routes, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. From a clean folder on this machine (run `2026-12-23-pcd_top-gds`, 8 threads) the engine took 2 h 10 min to its views (routing 1 h 35 min, 28.1 GB). In run `2026-12-24-pcd_top-rebuild` the engine took 1 h 31 min from its clock tree to its views (detailed routing 1 h 8 min, 24.8 GB), and the top its floorplan and placement 7 min, its clock tree 14 min, its global routing and repairs 27 min, and its detailed routing 1 h 43 min at a peak of 37.7 GB, so nothing large should run beside it. The engine's whole `signoff` run takes about 28 to 38 minutes at `-j 6`, the top's about 2 hours at `-j 10`. `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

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
