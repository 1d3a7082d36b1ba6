# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Placed top level](runs/2026-12-21-pcd_top-stage.png)

The picture is the top after global placement (run `2026-12-21-pcd_top-stage`): two rows of four engines around the horizontal spine, ingress on the south edge, egress on the north, and the egress output stages fixed in the band along the north edge.

## Status

The design is **not signed off**. The engine (`pcd_engine`) is routed to GDS with its hand-off views and has had its first whole `signoff` run. The top (`pcd_top`) meets setup at placement, but its clock tree leaves the spine's gated egress buffers up to 780 ps apart, so it has not been routed and has had no whole `signoff` run. RTL freeze is not declared, because the top's clock tree calls for one more change to the egress port buffers (see Open items).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 346.4 Gb/s | bench `+test=workload`, RTL at 888.8 ps, 35ceeb3 |
| Bench runs | all pass | 11 of 11 pass (14 items) | `signoff run --only bench` at both levels, 1c0f171 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | `signoff run --only coverage` at both levels, 1c0f171 |
| Mutants caught, all and control | 85% and 70% | top 93% and 95%, engine 83% and 90% | `signoff run --only mutants` at both levels, 1c0f171; the engine's miss stands in `signoff/pending` |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,646 at 8 positions (12,098 flops), 65,211 placed after routing | `2026-12-21-pcd_engine-signoff`, 0445fd0 |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,409 without buffers, 59,414 placed (17,527 flops) | `2026-12-21-pcd_top-stage`, 35ceeb3 |
| Engine utilization, shape | 54%, near-square | 54.29% placed, 57.3% routed; 167.1 x 167.4 um core | `2026-12-21-pcd_engine-signoff`, 0445fd0; the routed figure stands in `signoff/pending` |
| Engine setup and hold, routed, both modes | no violation | SS setup +9.1 ps, FF hold +0.95 ps (36 of 36 items) | `2026-12-21-pcd_engine-signoff`, 0445fd0 |
| Engine max transition | 150 ps | 100 pins over at SS (worst `scan_out[3]` 324 ps) | `2026-12-21-pcd_engine-signoff`, 0445fd0; stands in `signoff/pending` |
| Engine static IR drop | 1.0% | 0.49% | `2026-12-21-pcd_engine-signoff`, 0445fd0 |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 items | `2026-12-21-pcd_engine-signoff`, 0445fd0 |
| Engine hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 3.75% of cell area (4,830 cells), 4.3% SLVT | `make check-targets` on `2026-12-21-pcd_engine-route`, 0445fd0 |
| Engine B0 exposure (own check) | under 4% of instances | 873 of 2,608 allowed (855 nets over 100 ps, 18 endpoints under 5 ps) | `2026-12-21-pcd_engine-route`, 0445fd0 |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS +11.0 ps, TNS 0 | `2026-12-21-pcd_top-stage`, 35ceeb3 |
| Top clock tree | balanced to the engines' leaves, port registers within 30 ps of the mean | engines' leaves within 5 ps of the spine registers at FF, but 780 ps of spread among gated spine registers at SS; not routed | `2026-12-21-pcd_top-cts`, 7392243 |
| Channels between engines | at most 12 um | 11.48 to 11.53 um | `make check-targets` on `2026-12-21-pcd_top-stage`, 35ceeb3 |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 474 | `make check-targets` on the placed databases, 35ceeb3 |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains on the routed netlist (13,851 bits), spine 37 chains on placement (19,906 bits, longest 474) | `make check-scan` on `2026-12-21-pcd_engine-route` (0445fd0) and `2026-12-21-pcd_top-stage` (35ceeb3) |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels | `make check-fourstate` on the synthesized netlists with the egress output stage, 35ceeb3 |
| Top routing, timing, IR, DRC, LVS; flat timing | no violation | not run | |

## Open items

- The top has not been routed. Its clock tree leaves the spine's gated egress buffer registers up to 780 ps apart (run `2026-12-21-pcd_top-cts`), because the buffers spread up the channels between the top-row engines towards the output stages fixed at the north edge. The next change keeps each port buffer and its head select in the spine and registers the head beat there, which needs a fourth output stage entry and 38 spine chains. Until then the top has no whole `signoff` run, and the flat timing script (`make check-flat`) has not run, since it reads both levels' sign-off outputs.
- The engine's first whole `signoff` run failed `structure` (16 unread configuration bits, now listed with their reason), `electrical` (slew on the scan outputs and long nets; a slew repair on the routed wires crashed the detailed router and was taken out again) and `rtl`, and is open on `mutants` (run `2026-12-21-pcd_engine-signoff`). `rtl` fails because synthesis gave 2,013 registers generated names, so the check cannot pair them with the RTL, while `equiv` and `gatesim` pass. Synthesis must keep those names, which means a new engine build.
- Mutants: the engine catches 25 of 30 drawn over all modules, against 26. None of its survivors changes anything at the ports (`signoff/pending`). The top passes with 28 of 30 and 19 of 20.
- The engine's utilization is 57.3% after routing, against the 54% that placement meets, because of the hold buffers on the scan inputs of chains stitched across clock leaves. Stitching by clock leaf, or a core sized for the routed area, is the fix.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, against the 16 of the search alone, because words are written back in order behind a 4-word queue.
- The Chase unit and the column fold carry a third flip slot that a failing row never uses, since its winning pattern flips exactly two bits.
- RTL freeze is not declared, since the top's clock tree calls for the egress buffer change above.
- The engine's clock tree database was built before `flow/cts.tcl` learned to hold a top's hardened blocks off the tree (0445fd0) and to cluster clock gates (7392243). Both changes leave the engine's steps as they were, so the engine was not rebuilt for them in this build.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 20 minutes on this machine (commit c7dcb6a). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. The engine took about 3 h 10 min at 8 threads, 2 h of it in detailed routing. The top's stages after its clock tree have not yet run on the real top (see Open items). `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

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
