# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Routed top level](runs/2026-12-24-pcd_top-rebuild.png)

The picture is the top after detailed routing and fill (run `2026-12-24-pcd_top-rebuild`, scripts of 8be356c): two rows of four engines, each drawn with its power grid, around the horizontal spine, whose cells and fill cover the rest of the core. Ingress enters on the south edge, where the band under the bottom engines holds the ingress pin registers at the three channel mouths, and egress leaves on the north edge.

## Status

The design is **not signed off**. RTL freeze was declared at fd7ec52, and three RTL changes have been made since, each with its reason in its commit and in run record `2026-12-24-rtl-changes`.

The engine (`pcd_engine`) is signed off. A whole `signoff run signoff/pcd_engine.toml` on the engine that `make` built with the scripts of de41084 on a replaced machine gives **SIGNOFF PASS pcd_engine** (29 checks passed, none pending), with setup +23.9 ps at SS and hold +0.72 ps at FF (run `2026-12-28-pcd_top-reset-bound`). The engine's inputs that a spine register drives through wire alone are timed from its mean clock arrival, and the rest from 30 ps after it. The engine's B0 revision has not been signed off.

The last whole sign-off run of the top (`pcd_top`) was run `2026-12-24-pcd_top-rebuild`, on an earlier floorplan and clock tree. Its present floorplan has the spine clock structure (a trunk up the centre channel and balanced repeater trees along the spine and the bands), the egress pins spread over the north edge with a relay buffer for each egress bit at both ends of its channel, and the upper power straps at the engines' pitch. Built in full in run `2026-12-26-rebuild` (scripts of 5188ba8), it routed in detail to 6 markers, all on one net shorted into the north-east corner of `u_engine_5` at the mouth of the centre channel, and after its routed repair and a full route of every net the final stage read -72.0 ps of setup at SS and -49.8 ps of hold at FF in its own two-corner session. Sign-off's IR check read 0.89% on VDD and 1.25% on VSS on that route before its repair, and its LVS found the one short. No sign-off run has read the repaired route for timing. A stage of Vt swaps in place on the repaired route's extracted wires now runs before the final stage (4a44b3c), and has run only on the engine. On a slower replaced machine the top was built again to its global route in run `2026-12-27-rebuild` (scripts of 4088b55), whose placement and clock tree stage gave the figures of the run before to the tenth of a ps. On the new engine views its global route left 3 overflow and, after the clock balance, -191.2 ps of setup at SS and -81.3 ps of hold at FF. On another replaced machine the top was built to its global route once more in run `2026-12-28-pcd_top-reset-bound` (scripts of 0906c33), with its asynchronous reset flops in SLVT: 3 overflow, -292.8 ps of setup at SS, worst on the paths across the engine boundary and the egress read select, and -119.1 ps of hold at SS and -66.4 ps at FF. Its detailed route (1 h 18 min at 10 threads) left 6 markers, all on one net shorted into the north-east corner of `u_engine_5` at the mouth of the centre channel, the same corner as both routes of run `2026-12-26-rebuild`, and has not been repaired or signed off.

B0 has rules and scripts at both levels (`make b0`, `signoff/pcd_engine_b0.toml`, `signoff/pcd_top_b0.toml`), and `make handoff` builds the hand-off views of both revisions (`doc/integration.rst`). B0 has not been signed off at either level, and release 1.0 has not been declared.

Every open item stands in `signoff/pending` with its figure. Each row of the table below names the run and commit that its figures come from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 342.5 Gb/s | `signoff run --only lock,design,bench,coverage,mutants` at both levels in `2026-12-28-reset-mid-decode`, b1eddd7 |
| Bench runs | all pass | 14 of 14 items at the engine; 14 of 14 at the top | the same runs, b1eddd7 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | the same runs, b1eddd7 |
| Mutants caught, all and control | 85% and 70% | top 28 of 30 and 19 of 20, engine 26 of 30 and 18 of 20 | the same runs, b1eddd7 |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,077 after synthesis at 8 positions (12,041 flops); 65,787 after routing | `2026-12-25-boundary-hold-reset`, 0898245 |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,463 without buffers, 60,471 placed (17,569 flops) | `2026-12-25-boundary-hold-reset`, 0898245 |
| Die area goals | engine at most 31,000 um2, top at most 335,000 um2 | engine 30,657 um2 (174.15 x 176.04 um), top 333,010 um2 (751.14 x 443.34 um) | `2026-12-25-boundary-hold-reset`, 0898245; `2026-12-26-pcd_top-egress-spread`, 4f3f966 |
| Engine utilization, shape | 54%, near-square | 53.62% routed; 172.0 x 173.9 um core, aspect 0.989 | `make checks` on `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine setup and hold, routed, both modes | no violation | SS setup +23.9 ps, hold +16.6 ps at SS, +7.4 ps at TT and +0.72 ps at FF (36 of 36 items); the register-driven inputs held by +6.7 ps at FF against a 0 ps minimum in run `2026-12-25-boundary-hold-reset` | `2026-12-28-pcd_top-reset-bound`, de41084 |
| Engine RTL match, equivalence, bench on the netlist | pass | pass | `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine max transition, port buffers | 150 ps, a buffer at every port | pass, every input buffered at the floorplan | `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine static IR drop | 1.0% | 0.42% | `2026-12-28-pcd_top-reset-bound`, de41084 |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 3 of 3 items, LVS 7 of 7 items | `2026-12-28-pcd_top-reset-bound`, de41084 |
| Engine port skew, clock slew | within 44.4 ps of the mean, 60 ps at TT | 23.5 ps, 24.9 ps | `2026-12-28-pcd_top-reset-bound`, de41084 |
| Engine power | | 43.15 mW | `2026-12-28-pcd_top-reset-bound`, de41084 |
| Engine hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 4.32%, 4.1% | `make checks` on `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine B0 exposure (own check) | under 3% of instances for A0's margins | 682 of 64,571 instances, 1.1% (671 nets over 100 ps, 11 endpoints under 5 ps) | `make checks` on `2026-12-25-pcd_engine-final`, 2d800c6 |
| Engine B0 repair | at most 4% of instances changed, setup at or above zero | 1,410 of 2,631 changed to global route (1,146 Vt swaps, 304 resizes, 86 buffers); setup +23.9 ps and FF hold +1.0 ps after the swaps, not timed after the rest; not yet routed | `2026-12-25-boundary-hold-reset`, 0898245 |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS -62.0 ps, TNS -0.197 ns with the egress relays, worst the ingress credit outputs on an ideal clock (6 threads); -139.7 ps, TNS -6.02 ns without them on the same netlist (8 threads), worst the egress read select to the stage registers | `2026-12-26-pcd_top-egress-relay`, bd54e23 |
| Top clock tree | spine registers within 60 ps at SS once routed, port registers within 44.4 ps of the mean, engines' leaves within 30 ps of the spine's mean at both corners, clock slew 60 ps at TT | clock tree stage: spread 63.9 ps (SS) and 51.7 ps (FF) on mean arrivals, port registers within 23.2 ps (SS) and 28.9 ps (FF), engines +6 to +27 ps (SS) and -20 to -10 ps (FF), clock slew 41.8 ps at SS; at global route on the engine views of run `2026-12-25-boundary-hold-reset` the register groups spread from 687 to 786 ps at SS, and within 732.7 to 753.2 ps once balanced on the routes; on the rebuilt floorplan the balanced groups lie within 711.3 to 762.8 ps at SS, one gated group of the spine 39 ps late, and retry timer 3's clock gate drives its tree at 304.2 ps of slew; on that route's extraction the south band's registers stood 82.3 ps and the north band's 55.7 ps before the spine's mean at SS, and the engines' registers 10 to 62 ps before it over SS and FF, which the routed balance moved to within 10 ps (bands, SS) and -22 to +14 ps (engines, either corner) by whole buffers | `2026-12-25-pcd_top-clock-corners`, 553d998; `2026-12-26-pcd_top-grt-balance`, ed6c20d; `2026-12-26-pcd_top-egress-spread`, 4f3f966; `2026-12-26-pcd_top-routed-balance`, ab858a1; stands in `signoff/pending` |
| Top setup, hold and overflow, global route | no overflow before detailed routing | 3 overflow at the first route and 3 after the repairs and the balance; after the balance SS setup -292.8 ps (TNS -25.6 ns), hold -119.1 ps at SS and -66.4 ps at FF; in run `2026-12-27-rebuild` (4088b55) 3 and 3 overflow, -191.2 ps of setup and -81.3 ps of hold at FF | `2026-12-28-pcd_top-reset-bound`, 0906c33; stands in `signoff/pending` |
| Top reset assertion bound (own reading at global route) | `rst_n` to the D pins behind `ingK_credit` and `egrJ_valid` within 888.8 ps | -22.0 ps at SS into `g_ingress[1].u_port.pin_credit_reg`, -5.2 ps into port 2's, the other four met (+11.6 ps the worst); sign-off read -30.9 ps in scan_shift on the detailed route of run `2026-12-26-pcd_top-egress-spread` | `2026-12-28-pcd_top-reset-bound`, 0906c33; stands in `signoff/pending` |
| Top engine boundary (own reading at global route) | setup and hold met at SS and FF | setup -292.8 ps into `u_engine_3` and -179.5 ps out of `u_engine_0` at SS; hold +40.3 ps into and +95.0 ps out of the engines at SS, and at the clock tree stage +15.8 and +9.8 ps at FF | `2026-12-28-pcd_top-reset-bound`, 0906c33; stands in `signoff/pending` |
| Top power, static IR drop | power with each engine at its own run's figure; IR 2.0% at the top | 401.23 mW (run `2026-12-24-pcd_top-rebuild`); IR 0.89% on VDD and 1.25% on VSS, with the upper straps at the engines' pitch (2.05% on VDD before, at the two west engines) | `signoff run --only power,ir,routing,grid,lvs` on the final database of the detailed route before its repair, `2026-12-26-rebuild`, 7be9e3c |
| Top timing, routed and extracted, both modes | no violation | func: SS setup -197.7 ps on 1,856 endpoints (109.7 ns in all), hold -150.6 ps at SS, -119.3 ps at TT and -102.9 ps at FF (1,531 endpoints); scan_shift: the same hold, setup -30.9 ps on one endpoint | `signoff run` on the final database of the detailed route before its repair, `2026-12-26-pcd_top-egress-spread`, 4f3f966; stands in `signoff/pending` |
| Top max transition, port buffers | 150 ps | 990 pins over at SS, 457 at FF, worst 2.705 ns on the one tie-high net (41 reset copy pins across the die), now split in the floorplan script but not yet built; every port buffered | `signoff run` on the final database of the detailed route before its repair, `2026-12-26-pcd_top-egress-spread`, 4f3f966; stands in `signoff/pending` |
| Top port skew | within 44.4 ps of the mean | 111.0 ps at SS, 534 of 1,062 port registers over (the tap scheme) | `signoff run` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top B0 exposure (own check) | under 3% of instances for A0's margins | 8,694 of 80,743 instances (4,991 nets over 100 ps, 3,703 endpoints under 5 ps) | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c; stands in `signoff/pending` |
| Top hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 6.51% of cell area, SLVT 7.9% | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Channels between engines | at most 12 um | widest 11.526 um | `make checks` on `2026-12-24-pcd_top-rebuild`, 8be356c |
| Scan chains | at most 500 flops | engine 27 chains, longest 446; spine 37, longest 474 | `make checks` on `2026-12-25-boundary-hold-reset` (0898245) for the engine and `2026-12-24-pcd_top-rebuild` (8be356c) for the spine |
| Scan shift through every chain (own check) | every bit out as shifted in | pass: engine 27 chains (13,770 bits), spine 37 chains (19,906 bits) on the routed netlists | same |
| Control outputs after reset, four-state (own check) | none unknown | pass at both levels (engine 48 edges, top 56) | same |
| Top routing, equivalence, IR, DRC, LVS | no violation | 7 router markers; LVS 1 short (VDD to `net84006` at the edge of `u_engine_5`), 6 of 7 items otherwise; equivalence, RTL match (every register paired), structure, crossings, grid, macros, placement and the gate-level bench pass | `signoff run` on the final database of the detailed route before its repair, `2026-12-26-pcd_top-egress-spread`, 4f3f966; stands in `signoff/pending` |
| Top flat timing with every engine (own check) | no violation | func: setup -227.9 ps at SS and +99.5 ps at FF, hold -150.6 ps at SS and -102.8 ps at FF; across the engine boundary setup -227.9 ps at SS (the crossbar select into `u_engine_7`, read from the report, because the script's own figure then took the first path group, +6,201.2 ps from `rst_n`; it now takes the worst of every group) and +147.0 ps at FF, hold -21.6 ps at SS and -69.2 ps at FF; the engines' register-driven inputs hold by +97.0 ps at SS and +40.2 ps at FF; scan_shift at SS: setup -30.9 ps (`rst_n` to an egress stage's valid register), hold +4.1 ps, across the boundary +1,222.0 and +41.3 ps, where sign-off's scan_shift mode reads -150.6 ps of hold on retry timer 3's scan input, which is not yet explained; scan_shift at FF: hold -33.8 ps, across the boundary -16.9 ps, setup met | `make check-flat` on the sign-off run of the detailed route before its repair, `2026-12-26-pcd_top-egress-spread`, 4f3f966; stands in `signoff/pending` |
| B0 at the top | at most 4% of instances changed | rules and scripts only; a trial on the old routed top with A0 engine views spent the 3,229 cells in Vt swaps and left 5,320 of 6,086 nets over 95 ps | `2026-12-25-pcd_top-b0`, 3b64233 |

## RTL freeze

RTL freeze is declared with the RTL as it stands at commit fd7ec52, whose last RTL change was 35ceeb3. An RTL change since then needs a reason from a report, a review or a failing test, written in its commit message and in a run record under `runs/`. Three have been made (run record `2026-12-24-rtl-changes`): the reset distribution (5d39d47, for the worst setup path of the routed top), the dispatcher's register naming (a3fc6fb, for the 86 registers that sign-off's RTL match left unpaired) and the Chase unit's third flip slot (4ccc02f, logic with no function). The reset change was reviewed against the requirements and the plan before any build (rows L1 and L2 of `doc/design_review.rst`). Coverage at 90% of lines and branches runs in CI at both levels (`make ci`).

## Open items

- Top timing. On the repaired route of run `2026-12-26-rebuild` the worst setup paths are the ingress pin registers' fan-out to their buffer entries (-72.0 ps at SS) and the egress read select to the stage registers, which the routed repair had read as met on its global routes; the swap stage is meant for these. The worst hold misses are port inputs, the ingress data into their pin registers and `egrJ_ready` into the egress stages (-49.8 ps at FF). The port budgets count from a reference register's derated clock arrival, with no common path credit against the capturing register, so at the clock tree stage of run `2026-12-27-rebuild` an ingress input must reach its pin register about 75 ps after the mean at FF and within about 172 ps at SS, less the register's setup time. The registers behind those ports stand 5 to 22 ps after the mean, which narrows that window further, and `egr0_ready` shares its net with clock gate enables that have no setup slack, so the resizer's buffer at the net's driver does not fit. Ingress buffer entries fed across neighbouring spine leaves miss hold on their scan inputs, and the gated group of `clkspine_spine_0_1_1_1` (1,607 registers) stands about 43 ps after the spine's mean at SS once routed, with no delay buffer left to remove.
- Router short at the centre channel. Both detailed routes of run `2026-12-26-rebuild`, and the one of run `2026-12-28-pcd_top-reset-bound` (`net54702`, from a repair buffer in the channel at (370.98, 172.26) to ingress port 2's buffer entries), left 6 markers on one net between two repair buffers, from the centre channel (370.98, 148.50) to the spine above `u_engine_5` (341.50, 187.38), shorted on M2 to M6 into the engine's north-east corner and once into VSS. LVS reports it as the top's one short. The cause has not been found.
- Clock tree once routed. Each balance moves whole delay buffers of about 22 ps at SS and 14 ps at FF, and a band or engine balanced on the mean of SS and FF stays up to about 20 ps off at each corner. The port skew and clock slew checks have not been run on a route since run `2026-12-24-pcd_top-rebuild`.
- IR drop, RTL match and routing at the top have not been read by sign-off on a repaired route. The IR check read 0.89% on VDD and 1.25% on VSS before the repair.
- Run time. On the machine of run `2026-12-27-rebuild` the engine took 3 h 15 min to its views, and the top 44 min for its clock tree stage and 56 min for its global route. On the machine of run `2026-12-28-pcd_top-reset-bound` the engine took 1 h 25 min from its placement to its views, and the top 17 min for its clock tree stage and 29 min for its global route. The top's two detailed routes (before and after its routed repair) and its sign-off take longer than a working session between them.
- B0. The engine's B0 repair changes 1,410 of 2,631 allowed cells up to its global route (run `2026-12-25-boundary-hold-reset`), and its detailed route has not ended in either of two tries (run `2026-12-26-pcd_engine-b0-route`). The top's B0 rules were tried only on the old routed top. No B0 database has been signed off at either level. B0's 100 ps slew limit comes from its SDC, because the locked limits' `max_slew_ns` cannot be restated.
- The top's B0 exposure (8,694 against 3,229 allowed, run `2026-12-24-pcd_top-rebuild`) has not been measured on the present floorplan, which repairs slew with a 35% margin for it.
- The hand-off target (`make handoff`) was run only on older A0 engine databases, and not for the top or B0.
- The top's functional crossings from `scan_in` into the engines' chains are listed as static in `signoff/pcd_top.toml`, which sign-off takes on the reason alone. The top's func constraints drop setup from `scan_in` (3f4e2a7), with the target check `scan_in loads other than SI`, the scan shift simulation and the kit's SE-conditioned SI checks as the proof.
- The engine's scan chains end in a buffer at the last flop and one at the `scan_out` pin, and `repair_design` does not split the wire between them (up to about 120 um). At 6 threads four such pins broke the slew limit (run `2026-12-23-pcd_top-signoff`), at 8 threads none did.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). A sparse failing row costs a Chase pass about 50 cycles at 8 positions, 36 at 16 and 30 at 32 (the slope of one Chase pass over 2, 4 and 8 evenly spread failing rows, in RTL simulation by `tests/unit/chase_row_cost.py`), because words are written back in order behind a 4-word queue. Logic that no failing row uses remains in the Chase unit (the single-flip cancel path, the corrected flag, one fold buffer entry), and the ten pair patterns and the empty pattern never win on a failing row, although they are part of the specified 16 patterns.
- Reset assertion bound. The one-period bound from `rst_n` to the registers behind `ingK_credit` and `egrJ_valid` is not met in the layout, so the interface's promise that those ports are low from the second rising edge of `clk` after `rst_n` falls holds in the RTL but is not yet shown for the layout. Sign-off read -30.9 ps in scan_shift on the detailed route of run `2026-12-26-pcd_top-egress-spread`. With the synchroniser and the reset copies in SLVT (884e16f), the global route of run `2026-12-28-pcd_top-reset-bound` misses by 22.0 ps into `g_ingress[1]`'s credit register, because the path climbs from the synchroniser to the port's copy and reset gate in the spine and comes back down to the credit register at the south pin. With each copy, reset gate and credit register fixed together at the credit pin and the synchroniser at the `rst_n` pin (a trial to global route in the same run), the ingress paths met the bound by 378.7 ps or more, but `g_egress[0]`'s missed by 16.0 ps and the overflow rose from 3 to 31, so the flow does not do it yet. The reset copies put 21 flops outside the scan chains.
- Paths through the reset clears. With `sta_preset_clear_arcs_enabled`, the timer also started paths at the synchroniser's clock pin and ran them through the copies' clears into every register they reset, within one period, and they missed by up to 108.2 ps at the global route of run `2026-12-28-pcd_top-reset-bound`. Since d4afc12 the top's SDC leaves them out, because the synchroniser's output never falls on a clock edge once the block has been reset, which `make proof` shows (`doc/checks.rst`). On the placed top the exception takes out 764 such paths and keeps the 19 recovery checks at the copies. No layout has been timed with it yet.
- `flow/cts_skew.tcl` still carries the top's tap-sharing option, which only the old tap scheme used. `flow/sdc_readback.tcl` repeats the Liberty loop of `flow/corners.tcl`, which every stage's checksum covers.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, the reset synchroniser's proof (`make proof`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side. From a clean clone with an empty HOME it took 15 min 24 s on an idle machine (commit b6f1543), and between 14 and 28 minutes with routing runs beside it, last 16 min 20 s at 7be9e3c, 25 min 21 s at faa2ca0, 22 min 15 s at 4088b55 beside the top's global route on a slower machine, 24 min 18 s at f09c7fc on that machine alone, 14 min 19 s at b1eddd7 on an idle machine, and 15 min 22 s at 09569b3 on an idle machine. Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, a timing repair on its extracted routes, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. The top's routed database gets a timing repair on its extracted wires with a full route of every net after it, and then Vt swaps in place on the extracted wires of that route. In run `2026-12-26-rebuild` the engine took 1 h 31 min from an empty folder to its views at 8 threads (detailed routing 1 h 3 min, 23.2 GB), and the top 31 min for its global route stage at 8 threads, 1 h 13 min for its detailed route at 12 threads (21.0 GB) and 1 h 39 min for the full route after its repair at 10 threads. The engine's whole `signoff` run takes about 28 to 38 minutes at `-j 6`, the top's about 2 hours at `-j 10`. `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

`make b0` builds the B0 stepping of both levels from the routed A0 databases (`engine-b0`, then `top-b0`, at 4 threads, scripts in `eco/`). `make handoff` builds the hand-off views of A0 and B0 at both levels into `build/handoff/{a0,b0}/{pcd_engine,pcd_top}/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session, without port drivers, the top's on the engine's views of the same corner), the netlist, one SPEF that serves every corner (the kit's extraction rules hold one model), and a plain SDC for each mode, read back on the netlist in OpenSTA without a message. `make signoff` also signs off B0 at both levels (reports in `build/signoff/pcd_engine_b0` and `build/signoff/pcd_top_b0`) and ends with `make handoff`.

The project's own checks for what `signoff` does not measure are `make checks` (scan shift through every chain, a four-state simulation after reset, SLVT and hold-buffer shares, chain lengths, channel widths, utilization, IR split and B0 exposure) and `make check-flat` (the top timed flat with every engine's netlist and SPEF), described in `doc/checks.rst`. They are not part of CI.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout with its Python module, Python 3.11, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the machine's `signoff` command, which reads `signoff/pcd_top.toml` and `signoff/pcd_engine.toml`, and for B0 `signoff/pcd_top_b0.toml` and `signoff/pcd_engine_b0.toml`. Only its SIGNOFF PASS counts as signed off.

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
