# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Placed top level](runs/2026-12-21-pcd_top-place.png)

The picture is the top after global placement (run `2026-12-21-pcd_top-place`): two rows of four engines around the horizontal spine, ingress on the south edge and egress on the north.

## Status

The design is **not signed off**. RTL, testbench and the flow through global placement are in place at both levels. Clock tree, routing, GDS and the whole `signoff` run are not done yet, so every layout, timing-after-route and power figure is still open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 346.2 Gb/s | bench `+test=workload`, RTL simulation at 888.8 ps, 4a728a5 |
| Bench runs | all pass | 9 of 9 pass | `signoff run --only bench`, both levels, 4a728a5 |
| Engine cells (estimate 26,000; limit 78,000 in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,650 at 8 positions | engine synthesis, f472619 |
| Spine cells (estimate 16,000 to 19,000; limit 48,000) | | 40,504 | top synthesis, f472619 |
| Engine utilization, shape | 54%, near-square | 54.32%, 167.1 x 167.4 um core | `2026-12-21-pcd_engine-place`, f472619 |
| Engine setup at placement, SS | WNS no worse than -45 ps | WNS +23.5 ps, TNS 0 | `2026-12-21-pcd_engine-place`, f472619 |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS -199.6 ps, TNS -3,264 ps (before the egress ready fix) | `2026-12-21-pcd_top-place`, 4a728a5 |
| Channels between engines | at most 12 um | 11.48 to 11.53 um | `2026-12-21-pcd_top-place` |
| Scan chains | at most 500 flops | engine 27 chains, longest 449 | `2026-12-21-pcd_engine-place` |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | synthesis of both levels, f472619 |
| Setup and hold after routing, both corners, both modes | no violation | not run | |
| Max transition | 150 ps | not run after routing | |
| Static IR drop | 1.0% engine, 2.0% top | not run | |
| Hold buffers | under 10% of cell area | not run | |
| DRC, LVS, antennas | clean | not run | |

## Open items

- The clock tree, routing, fill and GDS stages exist as scripts but have not yet produced a routed database of either level, so `signoff run` has not run whole.
- The top misses setup at placement on the egress `ready` path (RTL fix landed, placement being repeated), and by 6 ps on three ingress data bits.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the plan's 16, because words are written back in order behind a 4-word queue.
- Mutants and coverage are not yet judged in CI.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist.

Other targets: `make engine-place`, `make top-place`, `make images`. Build products go to `build/`, which may be a link to a cache folder.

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
