# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Routed top level](runs/2026-12-24-pcd_top-rebuild.png)

The picture is the top after detailed routing and fill (run `2026-12-24-pcd_top-rebuild`, scripts of 8be356c): two rows of four engines, each drawn with its power grid, around the horizontal spine, whose cells and fill cover the rest of the core. Ingress enters on the south edge, where the band under the bottom engines holds the ingress pin registers at the three channel mouths, and egress leaves on the north edge.

## Status

The design is **not signed off**. RTL freeze was declared at fd7ec52, and three RTL changes have been made since, each with its reason in its commit and in run record `2026-12-24-rtl-changes`: a registered reset distribution in the spine, the dispatcher's registers named alike in the RTL and the netlist, and the Chase unit's unused third flip slot removed.

The engine (`pcd_engine`) was last signed off whole before those changes (run `2026-12-24-pcd_engine-repair`, scripts of eeb06b3): SIGNOFF OPEN, with only its mutant score open. With the flip slot gone it catches 26 of 30 mutants and 18 of 20 in control logic, so that item now passes too. It is rebuilt with the new RTL and the new abstract, whose obstruction covers the whole outline; the figures of that rebuild are given below where it has reached them (run `2026-12-25-pcd_engine-rebuild`).

The top (`pcd_top`) was last routed and signed off in run `2026-12-24-pcd_top-rebuild` (scripts of 8be356c). Since then:

- The corrected limits let the top's power and IR drop run. Power passes at 401.23 mW. IR drop failed at 27.89%, all of it on the two rails beside the engine rows, which lacked their via stacks; the grid's halo is fixed (run `2026-12-24-pcd_top-power-ir`).
- Global routing goes up to M8 at zero capacity, so M7 opens over the engines, and the detailed route is held to M7. The router still uses M7 over the engines for few nets, and a replan with the pins spread along the edges made timing worse and was reverted (run `2026-12-24-pcd_top-m7`).
- The tap scheme of the clock tree is replaced by a trunk up the centre channel and balanced repeater trees along the spine and the bands (run `2026-12-24-pcd_top-spine-tree`).
- The rebuilt top with all of this is placed, and its clock tree and global route were run on the engine's views from before the flip slot removal (run `2026-12-25-pcd_top-spine`). It has not been detailed-routed or signed off again.

Every open item stands in `signoff/pending` with its figure. Figures in the table below come from the run and commit named in each row; rows from run `2026-12-24-pcd_top-rebuild` describe the top before this session's changes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 342.5 Gb/s | `signoff run --only bench` of `make ci`, clean clone, 6c2ea28 |
| Bench runs | all pass | 14 of 14 items at both levels | `make ci`, clean clone, 6c2ea28 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | `make ci`, clean clone, 6c2ea28 |
| Mutants caught, all and control | 85% and 70% | top 28 of 30 and 19 of 20, engine 26 of 30 and 18 of 20 | `make ci`, clean clone, 6c2ea28 (figures from the same draws in the runs of `2026-12-24-rtl-changes`) |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,081 at 8 positions (12,041 flops); 65,516 placed after routing before the flip slot removal | `2026-12-25-pcd_engine-rebuild`, 4ccc02f; `2026-12-24-pcd_top-rebuild`, 8be356c |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,406 without buffers, 60,092 placed (17,527 flops) | `2026-12-23-pcd_top-route`, 39c7f9b |
| Die area goals | engine at most 31,000 um2, top at most 335,000 um2 | engine 30,638 um2 (174.042 x 176.04 um), top 327,143 um2 (750.708 x 435.78 um) | `2026-12-25-pcd_engine-rebuild` and `2026-12-25-pcd_top-spine`, 6c2ea28 |
| Engine utilization, shape | 54%, near-square | 53.65% routed; 172.3 x 173.9 um core, aspect 0.991 | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine setup and hold, routed, both modes | no violation | SS setup +21.0 ps, FF hold +4.0 ps (36 of 36 items); rebuilt engine after extraction SS setup +15.1 ps, FF hold -4.8 ps, +1.2 ps after one Vt swap of the repair stage (final stage and sign-off not run) | `2026-12-24-pcd_engine-repair`, eeb06b3; `2026-12-25-pcd_engine-rebuild`, 6c2ea28 and the stage's hold swaps |
| Engine RTL match of the final netlist | every register paired and equal | pass | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine max transition | 150 ps | 0 pins over (worst 144.5 ps at SS) | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine static IR drop | 1.0% | 0.50% | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 items | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine port skew | within 44 ps of the mean | 21.0 ps at SS | `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine hold buffers | under 10% of cell area | 4.00% | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine SLVT | at most 35% of cells | 4.3% | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Engine B0 exposure (own check) | under 4% of instances | 772 of 2,620 allowed (767 nets over 100 ps, 5 endpoints under 5 ps) | `check_targets.tcl` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS +42.0 ps, TNS 0 | `2026-12-25-pcd_top-spine`, 6c2ea28 |
| Top clock tree | spine registers within 60 ps at SS once routed, port registers within 44.4 ps of the mean, engines' leaves within 30 ps of the spine's mean | tap scheme, routed: spine registers over 303.7 ps at SS; spine structure, clock tree stage only: registers over 577 to 693 ps at SS (late arrivals), port registers up to 60.3 ps (SS) and 68.3 ps (FF) off the mean, engines' leaves +74 to +90 ps at SS and +23 to +30 ps at FF (`flow/clock_report.tcl`); not routed | `2026-12-24-pcd_top-rebuild`, 8be356c; `2026-12-25-pcd_top-spine`, trial on the earlier engine views; stands in `signoff/pending` |
| Top power, static IR drop | power with each engine at its own run's figure; IR 2.0% at the top | 401.23 mW; IR 27.89% VDD and 26.65% VSS, on the two rails beside the engine rows, whose via stacks are restored in the new grid but not yet measured | `signoff run --only power,ir` on `2026-12-24-pcd_top-rebuild` with the limits of 6ff4d08; stands in `signoff/pending` |
| Top timing, routed and extracted, both modes | no violation | SS setup -156.7 ps on 1,125 endpoints (TNS -55.1 ns), hold -97.1 ps at SS on 541 endpoints; `rst_n` recovery passes | `signoff run` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top max transition, port buffers | 150 ps | 1,414 pins over at SS (worst 484.6 ps); every port buffered | same; stands in `signoff/pending` |
| Top port skew | within 44 ps of the mean | 111.0 ps at SS, 534 of 1,062 port registers over | same; stands in `signoff/pending` |
| Top B0 exposure (own check) | under 4% of instances | 8,694 of 3,229 allowed (4,991 nets over 100 ps, 3,703 endpoints under 5 ps) | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 6.51% of cell area, SLVT 7.9% | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Channels between engines | at most 12 um | widest 11.526 um | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Scan chains | at most 500 flops | engine 27 chains, longest 449; spine 37, longest 474 | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains (13,851 bits) and spine 37 chains (19,906 bits) on the routed netlists | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels (engine 48 edges, top 56) | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Top routing, equivalence, IR, DRC, LVS | no violation | 2 router markers (one M6 short over `u_engine_2`); DRC only M6.AUX.3, 2 bends there (669 windows); LVS 1 short; equivalence and gate-level bench pass; RTL match leaves 86 registers unpaired (fixed in the RTL since, see Open items); power and IR in their own row | `signoff run` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top flat timing with every engine (own check) | no violation | func: setup -156.7 ps at SS, hold -97.1 ps at SS and -89.4 ps at FF; across the engine boundary setup -103.7 ps at SS and hold -85.0 ps at SS; scan_shift: setup met, hold -57.4 ps at SS and -75.3 ps at FF | `make check-flat` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |

## RTL freeze

RTL freeze is declared with the RTL as it stands at commit fd7ec52, whose last RTL change was 35ceeb3. An RTL change since then needs a reason from a report, a review or a failing test, written in its commit message and in a run record under `runs/`. Three have been made (run record `2026-12-24-rtl-changes`): the reset distribution (5d39d47, for the worst setup path of the routed top), the dispatcher's register naming (a3fc6fb, for the 86 registers that sign-off's RTL match left unpaired) and the Chase unit's third flip slot (4ccc02f, logic with no function). The reset change was reviewed against the requirements and the plan before any build (rows L1 and L2 of `doc/design_review.rst`). Coverage at 90% of lines and branches runs in CI at both levels (`make ci`).

## Open items

- Top timing. The routed top of run `2026-12-24-pcd_top-rebuild` misses setup by 156.7 ps at SS and hold by 97.1 ps at SS and 89.4 ps at FF. Its worst path, from the reset synchroniser across the spine, is gone with the reset copies: the rebuilt top places at WNS +42.0 ps. The rebuilt top's clock tree and global route are in run `2026-12-25-pcd_top-spine`; it has not been detailed-routed or extracted.
- The double width and spacing rule on the clock structure's nets still sends the global router into its loop of dropping the rule from one net and starting again (run `2026-12-25-pcd_top-spine`), so it is off, and the structure's long nets run at default width and spacing.
- Clock tree. The new structure spreads the registers over 577 to 693 ps at SS on placement estimates at the clock tree stage, against the target of 60 ps once routed. The spread inside one clock gate's tree, which the builder makes, reaches 50 ps. A route of the clock nets alone, to judge the tree on extracted wires before any signal routing, was started twice and stopped both times for memory beside the engine's routing, so the routed spread is not known.
- IR drop at the top (27.89%) stays open until a final database with the fixed grid is signed off. The rails' via stacks are counted in the new floorplan (139 on every rail), not yet measured by sign-off.
- M7 over the engines opens for the global router but carries only about 160 nets, and spreading the pins along the edges made timing worse (run `2026-12-24-pcd_top-m7`). The nets between the south band and the spine still go through the channels.
- The top's detailed route left one short over `u_engine_2` (`net68193`), which ran on M6 across the engine from the strip outside its old obstruction. The abstract now obstructs the whole outline, and whether the short is gone is only known from the next detailed route.
- RTL match at the top. The 86 unpaired registers are explained and fixed in the RTL, and the check pairs every register on a database written from the synthesized netlist. The pending row stays until a routed top confirms it.
- B0 (engine). `make engine-b0` repairs the routed engine under the B0 constraints to its global route with 1,399 of 2,620 allowed cells changed, but its detailed route on the routed engine did not finish within 16 GB, so there is no B0 database with the added buffers yet (run `2026-12-24-pcd_engine-b0`, on the engine before the flip slot removal). B0's 100 ps slew limit comes from its SDC, because the locked limits' `max_slew_ns` cannot be restated. The top's B0 has no rules yet.
- The engine's routed repair adds a cell and reroutes in this rebuild for the first time (one hold buffer at FF, run `2026-12-25-pcd_engine-rebuild`); earlier its detailed route stopped on DRT-1231.
- The top's B0 exposure (8,694 against 3,229 allowed, run `2026-12-24-pcd_top-rebuild`) has not been measured on the rebuilt top.
- The top's functional crossings from `scan_in` into the engines' chains are listed as static in `signoff/pcd_top.toml`, which sign-off takes on the reason alone.
- The engine's scan chains end in a buffer at the last flop and one at the `scan_out` pin, and `repair_design` does not split the wire between them (up to about 120 um). At 6 threads four such pins broke the slew limit (run `2026-12-23-pcd_top-signoff`), at 8 threads none did.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). At 8 positions a failing row costs about 45 cycles of a Chase pass when failing rows are sparse, because words are written back in order behind a 4-word queue. Logic that no failing row uses remains in the Chase unit (the single-flip cancel path, the corrected flag, one fold buffer entry), and the ten pair patterns and the empty pattern never win on a failing row, although they are part of the specified 16 patterns.
- The reset copies put 21 flops outside the scan chains (2 before), their recovery is timed only from the next routed database, and no script places them.
- `flow/cts_skew.tcl` still carries the top's tap-sharing option, which only the old tap scheme used.
- The top's func constraints drop setup from `scan_in` (3f4e2a7). Its proof is the target check `scan_in loads other than SI`, the scan shift simulation and the kit's SE-conditioned SI checks.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 15 min 24 s on an idle machine (commit b6f1543) and 27 min 41 s, 23 min 5 s, 24 min 41 s and 25 min 30 s with routing runs and trials beside it (commits 5ed9a1f, 2926d6a, fd7ec52 and ff9f7fc). On the replaced machine it took 20 min 11 s beside the engine's build (060e776) and 14 min 56 s beside the end of the top's sign-off run (8b35eee), 18 min 5 s beside the engine's sign-off run and the top's clock tree stage (4608519), 15 min 31 s beside the top's clock tree stage (22f65a2), 17 min 14 s (6588842), 14 min 41 s beside the engine's detailed route and the top's global route (6c2ea28), and 15 min 14 s beside the top's global route (7ef393b). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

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
| `eco/` | the B0 stepping's scripts and make rules |
