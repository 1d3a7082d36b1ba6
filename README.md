# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Placed top level](runs/2026-12-21-pcd_top-place.png)

The picture is the top after global placement (run `2026-12-21-pcd_top-place`): two rows of four engines around the horizontal spine, ingress on the south edge and egress on the north.

## Status

The design is **not signed off**. RTL, testbench and the flow through global placement are in place at both levels, and CI holds the bench, mutants, constraints and the placed engine's floorplan. Detailed routing, GDS and the whole `signoff` run are not done yet (the engine has reached global routing), so every layout, routed-timing and power figure is still open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 346.2 Gb/s | bench `+test=workload`, RTL at 888.8 ps, 7020232 |
| Bench runs | all pass | 11 of 11 pass, about 18 s | `signoff run --only bench` at both levels, 2ba69ca |
| Mutants caught, all and control | 85% and 70% | top 93% and 100%, engine 83% and 90% (2ba69ca) | `signoff run --only mutants` at both levels; the misses stand in `signoff/pending` |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,650 at 8 positions (12,098 flops) | engine synthesis, f472619 |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 40,504 (16,437 flops) | top synthesis, f472619 |
| Engine utilization, shape | 54%, near-square | 54.29%, 167.1 x 167.4 um core | `make ci-place` in the CI trial, 0aed658 |
| Engine setup at placement, SS | WNS no worse than -45 ps | WNS +23.5 ps, TNS 0 | `2026-12-21-pcd_engine-place`, f472619 |
| Engine after the clock tree and global routing | no violation | SS -0.7 ps (TNS -0.7 ps), hold +20.9 ps at SS and +9.2 ps at FF, no overflow | `2026-12-21-pcd_engine-cts`, fc2a04f |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS -148.5 ps, TNS -788 ps | `2026-12-21-pcd_top-egress`, 7020232 |
| Channels between engines | at most 12 um | 11.48 to 11.53 um | `2026-12-21-pcd_top-egress`, 7020232 |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 446 | `make check-scan` on the placed databases, 0ce5018 |
| SLVT share | at most 35% of cells | 0% at placement (LVT and RVT only) | `2026-12-21-pcd_engine-place` and `2026-12-21-pcd_top-egress`, 7020232 |
| Hold buffers | under 10% of cell area | engine 3.67% (4,902 cells) after the clock tree; SLVT 4.1% there; utilization 57.3% | `make check-targets` on `2026-12-21-pcd_engine-cts`, fc2a04f |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains, spine 37 chains | `make check-scan` on the placed databases, 0ce5018 |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels | `make check-fourstate` on the synthesized netlists, 0ce5018 |
| Setup and hold after routing, both corners, both modes | no violation | not run | |
| Max transition | 150 ps | not judged after routing | |
| Static IR drop | 1.0% engine, 2.0% top | not run | |
| DRC, LVS | no class of error beyond a stock block's | not run | |

## Open items

- No level has been routed in detail yet. The back-end scripts took a small stand-in engine to GDS, and the current engine through its clock tree and global routing (no overflow, -0.7 ps at SS), but its detailed routing has not finished, so `signoff run` has not run whole and none of the layout, routed timing, power, IR, DRC or LVS figures exists. The top's back end has not run.
- The top misses setup at placement by 148.5 ps (TNS -788 ps), from the egress output flops to the north pins, and by 37 ps from `egr1_ready`. Same-cycle `ready` (review case R2) makes both the ready pin and the output flops cross the 180 um between the spine and the north edge within one cycle. Moving the output flops under the pins made `ready` cross twice (-539 ps, run `2026-12-21-pcd_top-egress`). The fix is an RTL change: a small output stage beside the north pins, fed a cycle ahead from the 16-beat buffer in the spine, so that `ready` drives only logic at the pins. It has not been made yet.
- Mutants: the engine catches 25 of 30 drawn over all modules, against 26. Its five survivors change nothing at the ports (two of them sit in the unused third flip slot below), and the row stands in `signoff/pending`. The top passes with 28 of 30 and 20 of 20.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the 16 of the search alone, because words are written back in order behind a 4-word queue.
- The Chase unit and the column fold carry a third flip slot that a failing row never uses, since its winning pattern flips exactly two bits.
- Scan stitching by location puts about 3,000 hold buffers on shift paths of the engine; stitching by clock leaf should remove most of them.
- After the clock tree and hold repair the engine's utilization is 57.3%, just over the own check's band of 54% +/- 3 (`make check-targets`), while placement sits at 54.3%. Giving the engine inputs a realistic minimum delay should remove most of the hold buffers that cause it.
- Coverage is not yet judged in CI, and RTL freeze is not declared.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 19 minutes on this machine (commit fc2a04f). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

The project's own checks for what `signoff` does not measure (scan shift through every chain, a four-state simulation after reset, SLVT and hold-buffer shares, chain lengths, channel widths, utilization, IR split and B0 exposure) are `make checks`, described in `doc/checks.rst`. They are not part of CI yet.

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
