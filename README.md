# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Placed top level](runs/2026-12-22-pcd_top-route.png)

The picture is the top after global placement (run `2026-12-22-pcd_top-route`, commit 3f4e2a7), on which its clock tree and routing stage ran: two rows of four engines around the horizontal spine, ingress on the south edge, egress on the north, the egress output stages fixed in the band along the north edge, and the spine's logic packed into its middle and into the six channels.

## Status

The design is **not signed off**. The engine (`pcd_engine`) is routed to GDS with its hand-off views, and its latest whole `signoff` run, on the engine that the scripts of 0254d0d built on the current machine, gave SIGNOFF OPEN with three open items: setup -13.3 ps at SS on 15 input-pin paths, 16 scan output pins over the slew limit, and 25 of 30 mutants caught (run `2026-12-22-pcd_top-route`). The top (`pcd_top`) has been placed and given its clock tree by `make` with the scripts of 3f4e2a7, and its routing stage was stopped in global routing after 3 h 34 min without a result, so it has had no whole `signoff` run. Global routing gives no capacity over an engine instance on any layer, M7 included, and the few nets that the placement leaves across an engine made most of the top's overflow (run `2026-12-22-pcd_top-crossing`). Commit 2926d6a gives each port one channel, closes the band under the bottom engines to cells and turns the top's scan chains at the spine, which took one routing pass from 4,659 overflows to 2,513 in a trial. The clock tree and routing figures above and below come from the floorplan before it, and `make` now places both levels again, since the engine's placement scripts changed too (their engine path is unchanged). RTL freeze is not declared (see Open items).

The top's figures after its clock tree come from run `2026-12-22-pcd_top-route` (scripts of 3f4e2a7, engine views of the 0254d0d build).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 346.4 Gb/s | bench `+test=workload`, RTL at 888.8 ps, 35ceeb3 |
| Bench runs | all pass | 11 of 11 pass (14 items) | `signoff run --only bench` at both levels, 1c0f171 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | `signoff run --only coverage` at both levels, 1c0f171 |
| Mutants caught, all and control | 85% and 70% | top 93% and 95%, engine 83% and 90% | `signoff run --only mutants` at both levels, 1c0f171; the engine's miss stands in `signoff/pending` |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,385 at 8 positions (12,102 flops), 65,706 placed after routing | `2026-12-22-pcd_top-route`, 0254d0d |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,406 without buffers, 59,850 placed (17,527 flops) | `2026-12-22-pcd_top-route`, 3f4e2a7 |
| Engine utilization, shape | 54%, near-square | 53.68% routed; 172.3 x 173.9 um core, aspect 0.991 | `make check-targets` on `2026-12-22-pcd_top-route`, 0254d0d |
| Engine setup and hold, routed, both modes | no violation | SS setup -13.3 ps (15 endpoints), FF hold +3.9 ps (35 of 36 items) | `2026-12-22-pcd_top-route`, 0254d0d; the miss stands in `signoff/pending` |
| Engine RTL match of the final netlist | every register paired and equal | pass | `2026-12-22-pcd_top-route`, 0254d0d |
| Engine max transition | 150 ps | 16 pins over at SS (worst `scan_out[5]` 272 ps) | `2026-12-22-pcd_top-route`, 0254d0d; stands in `signoff/pending` |
| Engine static IR drop | 1.0% | 0.50% | `2026-12-22-pcd_top-route`, 0254d0d |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 items | `2026-12-22-pcd_top-route`, 0254d0d |
| Engine port skew | within 44 ps of the mean | 26.4 ps at SS | `2026-12-22-pcd_top-route`, 0254d0d |
| Engine hold buffers | under 10% of cell area | 4.21% | `make check-targets` on `2026-12-22-pcd_top-route`, 0254d0d |
| Engine SLVT | at most 35% of cells | 4.3% | `make check-targets` on `2026-12-22-pcd_top-route`, 0254d0d |
| Engine B0 exposure (own check) | under 4% of instances | 784 of 2,628 allowed (772 nets over 100 ps, 12 endpoints under 5 ps) | `make check-targets` on `2026-12-22-pcd_top-route`, 0254d0d |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS +59.6 ps, TNS 0 | `2026-12-22-pcd_top-route`, 3f4e2a7 |
| Top clock tree | balanced to the engines' leaves, port registers within 44 ps of the mean | engines within 6 ps of their lead at FF; 67 early port groups short of their target (`clkport_0` at 780.8 ps for 694.8 ps at SS) | `2026-12-22-pcd_top-route`, 3f4e2a7 |
| Top timing after the clock tree, placement parasitics | no violation | SS setup -28.6 ps, hold -91.5 ps at SS and -69.1 ps at FF | `2026-12-22-pcd_top-route`, 3f4e2a7; stands in `signoff/pending` |
| Channels between engines | at most 12 um | widest 11.526 um | `check_targets.tcl` on the top placement of `2026-12-22-pcd_top-route`, 3f4e2a7 |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 474 | `make check-targets` on `2026-12-22-pcd_top-route`, 0254d0d (engine) and on the top placement of `2026-12-22-pcd_top-route`, 3f4e2a7 |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains on the routed netlist (13,851 bits), spine 37 chains on placement (longest 474) | `make check-scan` on `2026-12-22-pcd_top-route`, 0254d0d, and on the top's placement of `2026-12-22-pcd_top-route`, 3f4e2a7 |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels (engine 48 edges, top 56) | `make check-fourstate` on the synthesized netlists of `2026-12-22-pcd_top-route`, 0254d0d and 3f4e2a7 |
| Top routing, timing, IR, DRC, LVS; flat timing | no violation | not run: the routing stage's global route on the clock tree database of 3f4e2a7 did not finish in over three hours; one routing pass on the placement of 2926d6a leaves 2,513 overflows | `2026-12-22-pcd_top-route`, 3f4e2a7, and `2026-12-22-pcd_top-crossing`, 2926d6a; stands in `signoff/pending` |

## Open items

- The top is not yet routed to GDS. Its routing stage on the placement of 3f4e2a7 spent over three hours in global routing without finishing. Global routing gives no capacity over an engine instance on any layer, M7 included, so every net must keep to the spine, the channels and the bands. On that placement a few nets crossed an engine: cells in the band under the bottom engines, scan enable groups that mixed spine and north band registers, scan chain hops, and repair buffers placed along Steiner trees. With 50 congestion iterations the router detoured them and ended without overflow, but at -1,311.6 ps of setup. Commit 2926d6a removes most of these causes (one routing pass: 2,513 overflows, 1,089 of them at capacity 0, 614 of those the ideal clock net), and its clock tree and routing are the next runs. The placement's repair buffers still ignore the engines, and about 1,400 overflows remain in the middle of the spine (run `2026-12-22-pcd_top-crossing`).
- After the top's clock tree and repair, setup misses by 28.6 ps at SS on the enables of the egress stage's clock gates (fed by `egrJ_ready`) and on ingress pin registers, and hold by 91.5 ps at SS and 69.1 ps at FF on scan hops from early port registers into the ingress buffers. The 67 early port groups could not reach their target arrival. The flow times scan hops at the func period with `scan_en` left free, which limits hold repair there.
- The engine misses setup by 13.3 ps at SS on 15 paths from its data inputs to their pin registers, where the routing stage's hold repair put delay cells (`signoff/pending`). Its scan outputs break the slew limit (16 pins at SS), since each chain's end buffer stands beside the chain's last flop. A repair stage on the routed database fixed the slew misses in a trial, but its hold repair at the flow's margin added 570 buffers, and its detailed route did not finish (run `2026-12-22-pcd_top-route`).
- Mutants: the engine catches 25 of 30 drawn over all modules. None of its survivors changes anything at the ports (`signoff/pending`). The top passes with 28 of 30 and 19 of 20.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the 16 of the search alone, because words are written back in order behind a 4-word queue.
- The Chase unit and the column fold carry a third flip slot that a failing row never uses, since its winning pattern flips exactly two bits.
- RTL freeze is not declared. The egress path from the port buffers to the output stages may still need a register at the buffer's head once the top routes.
- The top's func constraints drop setup from `scan_in` (3f4e2a7). Its proof is the target check `scan_in loads other than SI`, the scan shift simulation and the kit's SE-conditioned SI checks. The check passes on the placed engine and on the top placed with it (0 other loads behind 253 ports), and fails on a bad input.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 15 min 24 s on an idle machine (commit b6f1543) and 27 min 41 s and 23 min 5 s with routing runs and trials beside it (commits 5ed9a1f and 2926d6a). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. The engine's rebuild took about 1 h at 8 threads on an idle machine (routing 50 min), and 2 h 20 min with trials beside it (routing 1 h 50 min, 28 GB). The top's placement takes about 16 minutes and its clock tree stage about 39. `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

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
