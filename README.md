# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Placed top level](runs/2026-12-21-pcd_top-stage.png)

The picture is the top after global placement (run `2026-12-21-pcd_top-stage`, on which the top's clock tree of run `2026-12-22-pcd_top-cts` was built): two rows of four engines around the horizontal spine, ingress on the south edge, egress on the north, and the egress output stages fixed in the band along the north edge.

## Status

The design is **not signed off**. The engine (`pcd_engine`) is routed to GDS with its hand-off views and has had two whole `signoff` runs, the latest on the build that the current scripts make (run `2026-12-22-pcd_engine-rebuild`). The top (`pcd_top`) is placed and has a clock tree whose port registers sit within 35 ps of the mean, but its global routing does not converge (10,113 overflows, nearly all along the engines' pin faces in the spine), so it has not been routed and has had no whole `signoff` run. Placed at a target density of 0.40 in place of 0.60, the top's spine spreads along its length, and one pass of global routing leaves 4,644 overflows against 10,275, with placement setup at -0.8 ps (run `2026-12-22-pcd_top-density`, trial placement with the scripts of b6f1543). No clock tree has yet run on that placement. The engine rebuilt from the same scripts on a replaced machine gave SIGNOFF OPEN with the same three open items (setup -28.6 ps at SS, 24 scan output pins over the slew limit), recorded in the same run and built with the scripts of 06a8477. RTL freeze is not declared (see Open items).

The top's clock tree figures come from the placement of commit 35ceeb3 with the engine views of commit 0445fd0, both built before synthesis kept the register names of arrays (905ec70) and before the engine's core was sized for its routed area (955afdc). The current scripts build the same top netlist with 204 registers renamed and a top 18 um wider.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 346.4 Gb/s | bench `+test=workload`, RTL at 888.8 ps, 35ceeb3 |
| Bench runs | all pass | 11 of 11 pass (14 items) | `signoff run --only bench` at both levels, 1c0f171 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | `signoff run --only coverage` at both levels, 1c0f171 |
| Mutants caught, all and control | 85% and 70% | top 93% and 95%, engine 83% and 90% | `signoff run --only mutants` at both levels, 1c0f171; the engine's miss stands in `signoff/pending` |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,385 at 8 positions (12,102 flops), 65,809 placed after routing | `2026-12-22-pcd_engine-rebuild`, 4f2dced |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,409 without buffers, 59,414 placed (17,527 flops) | `2026-12-21-pcd_top-stage`, 35ceeb3 |
| Engine utilization, shape | 54%, near-square | 53.72% routed, 50.60% placed; 172.3 x 173.9 um core | `2026-12-22-pcd_engine-rebuild`, 4f2dced |
| Engine setup and hold, routed, both modes | no violation | SS setup -30.9 ps (46 endpoints), FF hold +2.5 ps (35 of 36 items) | `2026-12-22-pcd_engine-rebuild`, 4f2dced; the miss stands in `signoff/pending` |
| Engine RTL match of the final netlist | every register paired and equal | pass | `2026-12-22-pcd_engine-rebuild`, 4f2dced |
| Engine max transition | 150 ps | 15 pins over at SS (worst `scan_out[3]` 233 ps) | `2026-12-22-pcd_engine-rebuild`, 4f2dced; stands in `signoff/pending` |
| Engine static IR drop | 1.0% | 0.50% | `2026-12-22-pcd_engine-rebuild`, 4f2dced |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 items | `2026-12-22-pcd_engine-rebuild`, 4f2dced |
| Engine port skew | within 44 ps of the mean | 24.2 ps at SS | `2026-12-22-pcd_engine-rebuild`, 4f2dced |
| Engine hold buffers | under 10% of cell area | 4.33% | `2026-12-22-pcd_engine-rebuild` (final stage figures), 4f2dced |
| Engine SLVT | at most 35% of cells | 4.3% | `make check-targets` on `2026-12-21-pcd_engine-route`, 0445fd0; not yet run on the rebuild |
| Engine B0 exposure (own check) | under 4% of instances | 797 of 2,632 allowed (793 nets over 100 ps, 4 endpoints under 5 ps) | `2026-12-22-pcd_engine-rebuild`, 4f2dced |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS +11.0 ps, TNS 0 | `2026-12-21-pcd_top-stage`, 35ceeb3 |
| Top clock tree | balanced to the engines' leaves, port registers within 44 ps of the mean | engines within 4 ps of their lead at FF; registers -44 to +51 ps and port registers -22 to +35 ps of the mean at SS | `2026-12-22-pcd_top-cts`, efc7498 |
| Top timing after the clock tree, placement parasitics | no violation | SS setup -20.5 ps, hold -37.5 ps at SS and -49.2 ps at FF | `2026-12-22-pcd_top-cts`, efc7498; stands in `signoff/pending` |
| Channels between engines | at most 12 um | 11.48 to 11.53 um | `make check-targets` on `2026-12-21-pcd_top-stage`, 35ceeb3 |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 474 | engine: floorplan check of the clean-clone CI run, 0be0956; spine: `make check-targets` on `2026-12-21-pcd_top-stage`, 35ceeb3 |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains on the routed netlist (13,851 bits), spine 37 chains on placement (19,906 bits, longest 474) | `make check-scan` on `2026-12-21-pcd_engine-route` (0445fd0) and `2026-12-21-pcd_top-stage` (35ceeb3); not yet run on the rebuild |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels | `make check-fourstate` on the synthesized netlists with the egress output stage, 35ceeb3 |
| Top routing, timing, IR, DRC, LVS; flat timing | no violation | not run: one pass of global routing leaves 4,644 overflows on the density 0.40 placement (10,113 on the earlier clock tree database) | `2026-12-22-pcd_top-density`, b6f1543, and `2026-12-22-pcd_top-cts`, efc7498; stands in `signoff/pending` |

## Open items

- The top is not routed. The placement density is now 0.40 (run `2026-12-22-pcd_top-density`), and its clock tree, full global route and detailed routing are the next runs. On the earlier placement, global routing of the clock tree database left 10,113 overflows after one iteration, 90% of them in the spine's two rows along the engines' pin faces, and the full run did not finish its congestion iterations in 36 minutes (run `2026-12-22-pcd_top-cts`). The placement alone leaves 4,938, and spreading it made that worse. The clock tree stage doubled it, mostly with hold cells on the ingress input paths (490 in one 50 x 25 um bin at a channel mouth), clock gate copies and the tree builder's dummy loads. The next changes clock the ingress input flops so that their inputs need few hold cells and keep the tree's additions out of the channel mouths. Until the top routes it has no whole `signoff` run and the flat timing script (`make check-flat`) has not run, since it reads both levels' sign-off outputs.
- After the top's clock tree and repair, setup misses by 20.5 ps at SS on the enables of the egress stage's clock gates (fed by `egrJ_ready`), and hold by 49.2 ps at FF on the ingress input flops, where the hold cells that fit the setup slack at SS give too little at FF. Balancing the port registers at both corners and a hold repair that weighs both corners are the next steps.
- The rebuilt engine misses setup by 30.9 ps at SS on 46 paths from its data inputs to their pin registers, where the routing stage's hold repair put slow delay cells (`signoff/pending`). The first build met setup with +9.1 ps. Its scan outputs still break the slew limit (15 pins at SS), since each chain's end buffer stands beside the chain's last flop.
- Mutants: the engine catches 25 of 30 drawn over all modules, against 26. None of its survivors changes anything at the ports (`signoff/pending`). The top passes with 28 of 30 and 19 of 20.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the 16 of the search alone, because words are written back in order behind a 4-word queue.
- The Chase unit and the column fold carry a third flip slot that a failing row never uses, since its winning pattern flips exactly two bits.
- RTL freeze is not declared. The top's clock tree no longer calls for an RTL change, but with the rebuilt engine's larger outline the egress path from the port buffers to the output stages misses setup by 23.3 ps at placement, and a register at the buffer's head may still be needed once the top routes.
- The rebuilt engine's clock tree ran before `flow/cts.tcl` gained the top's hooks for gate splitting, block branches and leaf balancing (efc7498) and took its register mean from `flow/clock_edit.tcl` (3610c16). Each hook is off for the engine, and the engine's clock tree stage run again with the final scripts on the same placement gave the same slack figures (SS +0.5 ps setup, FF +9.9 ps hold), so the engine was not rebuilt for them.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 15 min 24 s on the current machine (commit b6f1543). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. The engine's rebuild took about 3 h at 8 threads on the first machine, 2 h 23 min of it in routing, and about 1 h on its replacement (routing 50 min). The top's clock tree stage takes 22 minutes, and its routing stage does not yet finish (see Open items). `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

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
