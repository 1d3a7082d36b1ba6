# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Placed top level](runs/2026-12-23-pcd_top-route.png)

The picture is the top after global placement (run `2026-12-23-pcd_top-route`, commit 39c7f9b), on which its clock tree and routing stage ran: two rows of four engines around the horizontal spine, ingress on the south edge, egress on the north, the egress output stages fixed in the band along the north edge, the band under the bottom engines closed to cells except at the three channel mouths, and the spine's logic packed into its middle and into the six channels.

## Status

The design is **not signed off**. RTL freeze is declared (see below).

The engine (`pcd_engine`) is routed to GDS with its hand-off views. Its whole `signoff` run on the engine that `make` built at 8 threads from the scripts of 060e776 (whose engine path is that of 303c4ac) gives SIGNOFF OPEN: every item passes but the mutant score, 25 of 30 caught, where none of the five survivors changes a port (run `2026-12-23-pcd_top-gds`). The same scripts at 6 threads had left setup -2.4 ps at SS and four scan-chain end pins over the slew limit, so the engine's timing and slew closure rest on the routed result of one thread count and are thin (FF hold +3.7 ps).

The top (`pcd_top`) has been placed and given its clock tree by `make` with the scripts of 8670361, on the routed engine of 39c7f9b: setup -14.5 ps and hold -51.6 ps at SS and -74.7 ps at FF after the tree, all on ingress pin registers. Its first global route now ends after 15 congestion iterations (29 min, 339 overflows). Its repairs then ran 1 h 48 min on global-route estimates without an end, and on placement estimates (b544c73) setup repair crashed in buffer removal. With every buffer kept (175dec6) the repairs ended in 4 minutes, and detailed placement then failed on nine long-wire buffers over the engines. The routing stage now legalizes with the top's placement search (fcb7426), which has not yet been run to the end (run `2026-12-23-pcd_top-signoff`). The top therefore has no detailed route, GDS, whole `signoff` run or flat timing yet. The next `make` builds the top again on the engine of 303c4ac.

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
| Top setup at placement, SS | WNS no worse than -45 ps | WNS +36.6 ps, TNS 0 | `2026-12-23-pcd_top-route`, 39c7f9b |
| Top clock tree | balanced to the engines' leaves, port registers within 44 ps of the mean | port registers from -31.6 to +29.9 ps of the mean at SS after the skew step; after repair, port 2's pin registers stand 120 ps after the register that the budgets count from | `2026-12-23-pcd_top-route`, 39c7f9b |
| Top timing after the clock tree, placement parasitics | no violation | SS setup -14.5 ps, hold -51.6 ps at SS and -74.7 ps at FF | `2026-12-23-pcd_top-route`, 39c7f9b; stands in `signoff/pending` |
| Top hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 7.16% of cell area, SLVT 8.0% (after the clock tree) | `make check-targets` on the top's clock tree database of `2026-12-23-pcd_top-route`, 39c7f9b |
| Channels between engines | at most 12 um | widest 11.526 um | `make check-targets` on the top's clock tree database of `2026-12-23-pcd_top-route`, 39c7f9b |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 474 | `make check-targets` on the routed engine and the top's clock tree database of `2026-12-23-pcd_top-route`, 39c7f9b |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains on the routed netlist (`2026-12-23-pcd_top-signoff`, 303c4ac), spine 37 chains on the clock tree database (19,906 bits, `2026-12-23-pcd_top-route`, 39c7f9b) | `scan_shift_sim.py` |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels (engine 48 edges, top 56) | `make check-fourstate` on the synthesized netlists of `2026-12-23-pcd_top-route`, 39c7f9b |
| Top routing, timing, IR, DRC, LVS; flat timing | no violation | global route: 339 overflows after 15 iterations (29 min); repairs did not end (see Status); detailed route, GDS, whole `signoff` and flat timing not yet run | `2026-12-23-pcd_top-signoff`, 8670361 and b544c73; stands in `signoff/pending` |

## RTL freeze

RTL freeze is declared with the RTL as it stands at commit fd7ec52, whose last RTL change is 35ceeb3. The runs of `2026-12-23-pcd_top-route` call for no RTL change: every open timing and electrical item is a placement, clock tree or repair fault of the flow, and the egress paths from the port buffers to the output stages no longer appear among the top's worst paths after its clock tree. From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit message and in a run record under `runs/`. Coverage at 90% of lines and branches runs in CI at both levels (`make ci`).

## Open items

- The top is not yet routed to GDS. Its repairs after global route did not end on global-route estimates, crashed in setup repair's buffer removal on placement estimates, and then stopped in legalization (run `2026-12-23-pcd_top-signoff`). Its global route on the clock tree database of 39c7f9b left 425 overflows after 30 iterations (378 horizontal; 209 in the north band above the two east top-row engines, the rest mostly in the spine between the west and centre channels). The first routing stage had spent over three hours because global routing dropped the clock tree's double-spacing rule from one net after every round of congestion iterations and started again (`GRT-0273`); the top's clock nets now route at the default spacing (39c7f9b) (run `2026-12-23-pcd_top-route`).
- After the top's clock tree, every worst path ends at an ingress pin register. Port 2's pin registers hang on a 100.8 ps leaf buffer, 120 ps after the register that the port budgets count from, so their hold needs delay that setup on the same paths cannot give (-51.6 ps at SS, -74.7 ps at FF). Port 1's register of bit 107 stands far from its pin, and the path misses setup by 14.5 ps through two repair buffers and three hold buffers. The pin registers must be fixed at their channel mouth and clocked from a leaf of their own (run `2026-12-23-pcd_top-route`).
- Global routing of the top takes 1.5 to 3 minutes a congestion iteration, against seconds on the engine, and gives no capacity over an engine instance on any layer, M7 included. Spreading the spine's cells (density 0.30, or routability-driven placement) raised one pass from 2,570 overflows to about 10,000, because scan enable groups and long-wire repair buffers then straddled the engines. The placement's repair still places buffers along straight lines over the engines.
- The engine's scan chains end in a buffer at the last flop and one at the `scan_out` pin, and `repair_design` does not split the wire between them, up to about 120 um. At 6 threads four such pins broke the slew limit (worst 172.5 ps at SS, run `2026-12-23-pcd_top-signoff`), at 8 threads none did (run `2026-12-23-pcd_top-gds`). A repair stage on the routed database crashed in its detailed route in an earlier run (signal 11) and is not in the flow.
- Mutants: the engine catches 25 of 30 drawn over all modules. None of its five survivors changes a port for any legal input, as the verification page's Surviving mutants section argues for each, so no bench test can catch them (`signoff/pending`). The top passes with 28 of 30 and 19 of 20.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the 16 of the search alone, because words are written back in order behind a 4-word queue.
- The Chase unit and the column fold carry a third flip slot that a failing row never uses, since its winning pattern flips exactly two bits.
- The top's func constraints drop setup from `scan_in` (3f4e2a7). Its proof is the target check `scan_in loads other than SI`, the scan shift simulation and the kit's SE-conditioned SI checks. The check passes on the placed engine and on the top placed with it (0 other loads behind 253 ports), and fails on a bad input.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 15 min 24 s on an idle machine (commit b6f1543) and 27 min 41 s, 23 min 5 s, 24 min 41 s and 25 min 30 s with routing runs and trials beside it (commits 5ed9a1f, 2926d6a, fd7ec52 and ff9f7fc). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. The engine's rebuild took about 1 h at 8 threads on an idle machine (routing 50 min), and 2 h 20 min with trials beside it (routing 1 h 57 min, 27 GB, in run `2026-12-23-pcd_top-route`). The top's placement took 10 minutes and its clock tree stage 27.5 in that run. The top's global route took 1 h 45 min. The engine's whole `signoff` run takes about 50 minutes at `-j 6`. `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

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
