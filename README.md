# Fennimore-PCD

Fennimore-PCD is the soft-retry product-code decoder of an enterprise SSD controller. It corrects 128 x 128 product codes of extended BCH(128,120) over GF(2^7), takes page reads and retry-read planes from four 128-bit channel-controller ports, and returns 14,400-bit payloads behind a status header on two 256-bit ports to the buffer manager. Codewords that hard decoding cannot correct stay resident, merge retry planes into per-bit read counts, and are decoded by Chase passes on their failing rows. The block is a spine (`pcd_top`) and eight placements of one hardened engine (`pcd_engine`), each with four `fakeram7_64x256` macros, in the ASAP7 kit at 1.125 GHz.

![Routed top level](runs/2026-12-24-pcd_top-rebuild.png)

The picture is the top after detailed routing and fill (run `2026-12-24-pcd_top-rebuild`, scripts of 8be356c): two rows of four engines, each drawn with its power grid, around the horizontal spine, whose cells and fill cover the rest of the core. Ingress enters on the south edge, where the band under the bottom engines holds the ingress pin registers at the three channel mouths, and egress leaves on the north edge.

## Status

The design is **not signed off**. RTL freeze was declared at fd7ec52, and three RTL changes have been made since, each with its reason in its commit and in run record `2026-12-24-rtl-changes`: a registered reset distribution in the spine, the dispatcher's registers named alike in the RTL and the netlist, and the Chase unit's unused third flip slot removed.

The engine (`pcd_engine`) was rebuilt by `make` from an empty build folder with a buffer at every input and with the inputs that a spine register drives through wire alone (`rst_n`, `cfg_*`, `egr_credit` and the four `ctl_` answers) timed from its mean clock arrival instead of 30 ps after it, and its routed repair now mends a net over the slew limit by a faster Vt of its driver (run `2026-12-25-boundary-hold-reset`, scripts of 0898245). A whole `signoff run signoff/pcd_engine.toml` on its final database gives **SIGNOFF PASS pcd_engine** (29 checks passed, none pending), with setup +23.9 ps at SS and hold +0.07 ps at FF; the engine's inputs that a spine register drives hold by +6.7 ps at FF against their 0 ps minimum. `make checks` passes on it. The engine's B0 revision has not been signed off. On a replaced machine both levels were built again from an empty folder with the scripts of 7be9e3c (run `2026-12-26-rebuild`), and the engine, 41 cells apart from the one before, gave **SIGNOFF PASS pcd_engine** again, with setup +24.2 ps at SS and hold +0.015 ps at FF.

The top (`pcd_top`) was last signed off whole in run `2026-12-24-pcd_top-rebuild` (scripts of 8be356c), with the tap scheme of its clock tree. It has since been rebuilt on the final engine views with the reset copies, M8 at zero capacity above the global route so that M7 opens over the engines, the spine clock structure (a trunk up the centre channel and balanced repeater trees along the spine and the bands, balanced again on the global routes), each egress port's pins spread over 240 um of the north edge with every bit's stage registers under its pin, and a 71.01 um spine (die 751.14 x 443.34 um). That floorplan routed in detail to 7 router markers (run `2026-12-26-pcd_top-egress-spread`, scripts of 4f3f966), and a partial sign-off run on it measured -197.7 ps of setup at SS and -150.6 and -102.9 ps of hold at SS and FF, with the flat timing in the same range. On that route's extraction the south and north clock bands came out 82.3 and 55.7 ps before the spine's mean at SS and the engines 10 to 62 ps early. The routed repair stage now moves the bands' and the engines' chains by whole delay buffers on the extracted wires before it repairs (3a5bdb2, ab858a1). With the band move alone, the repair of that route met setup in the resizer's own reading and took hold TNS from -25.5 to -4.6 ns (run `2026-12-26-pcd_top-routed-balance`); its detailed route of the changes stopped three times on DRT-1231 at pins of untouched flops, so the stage now routes every net again from the repair's global routes (f543836), and no repaired database has yet been extracted or signed off. A new floorplan fixes a relay buffer for each egress bit at both ends of its channel (8efaaf7), which took placement setup from -139.7 ps (TNS -6.02 ns) to -62.0 ps (TNS -0.197 ns) and left 3 overflow at the first global route (run `2026-12-26-pcd_top-egress-relay`). Its global route missed setup by 227.6 ps at SS and hold by 172.7 ps at FF, mostly across the engine boundary, because the route stage's balance moved the spine's leaves later and left the engines 45 to 128 ps early; that balance now moves the engines too (e031091). On the replaced machine the top was built again on the rebuilt engine, with the grid at the engines' pitch (run `2026-12-26-rebuild`, scripts of 7be9e3c): its global route left 1 overflow at the first route and 2 at the end, and missed setup by 220.2 ps at SS and hold by 112.6 ps at FF with the engines balanced, the worst an engine's answer to the dispatcher across the spine and the ingress buffer entries' scan inputs. Its detailed route (1 h 13 min at 12 threads) left 6 markers on one net and read -221.4 ps of setup at SS and -115.1 ps of hold at FF on its extracted wires. Its routed repair met setup in the resizer's own reading but left -52.9 ps of hold at FF (11 hold buffers), and after the full route of every net that followed, the final stage reads -72.0 ps of setup at SS (TNS -1.2 ns) and -49.8 ps of hold at FF in its own two-corner session, with the same 6 markers on one net. No sign-off run has yet read that repaired route. The same route, finished before its repair, gave sign-off's IR check 0.89% on VDD and 1.25% on VSS. The constraints bound the path by which `rst_n` asserts reset, through the clears of the synchroniser and the reset copies, to the registers behind `ingK_credit` and `egrJ_valid` to one period, which the balanced global route of run `2026-12-26-pcd_top-grt-balance` met by 30.0 ps.

B0 has rules and scripts at both levels (`make b0`, `signoff/pcd_engine_b0.toml`, `signoff/pcd_top_b0.toml`), and `make handoff` builds the hand-off views of both revisions (`doc/integration.rst`). The engine's B0 repair on the rebuilt engine changes 1,410 of its 2,631 allowed cells up to its global route (run `2026-12-25-boundary-hold-reset`). Its detailed route was killed for memory once, and stopped once after 2 h 26 min on two pins without access points, of which the restart wrapper took only one (fixed, run `2026-12-26-pcd_engine-b0-route`), so B0 has not been signed off at either level. Release 1.0 has not been declared.

Every open item stands in `signoff/pending` with its figure. Figures in the table below come from the run and commit named in each row; rows from run `2026-12-24-pcd_top-rebuild` describe the top as it was last routed, before the changes above.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload throughput, workload run | at least 307.2 Gb/s | 342.5 Gb/s | `signoff run` of `2026-12-25-boundary-hold-reset` (the top's bench), 0898245 |
| Bench runs | all pass | 14 of 14 items at the engine; 14 of 14 at the top | `2026-12-25-boundary-hold-reset`, 0898245; `make ci`, clean clone, 6c2ea28 |
| Line and branch coverage | 90% each | top 100% and 99.8%, engine 100% and 100% | `make ci`, clean clone, 6c2ea28; engine again in `2026-12-25-boundary-hold-reset` |
| Mutants caught, all and control | 85% and 70% | top 28 of 30 and 19 of 20, engine 26 of 30 and 18 of 20 | `make ci`, clean clone, 6c2ea28; engine again in `2026-12-25-boundary-hold-reset` |
| Engine cells (estimate 26,000; 78,000 allowed in synthesis) | nearest setting of `CHASE_POSITIONS` | 50,077 after synthesis at 8 positions (12,041 flops); 65,787 after routing | `2026-12-25-boundary-hold-reset`, 0898245 |
| Spine cells (estimate 16,000 to 19,000; 48,000 allowed) | | 39,463 without buffers, 60,471 placed (17,569 flops) | `2026-12-25-boundary-hold-reset`, 0898245 |
| Die area goals | engine at most 31,000 um2, top at most 335,000 um2 | engine 30,657 um2 (174.15 x 176.04 um), top 333,010 um2 (751.14 x 443.34 um) | `2026-12-25-boundary-hold-reset`, 0898245; `2026-12-26-pcd_top-egress-spread`, 4f3f966 |
| Engine utilization, shape | 54%, near-square | 53.62% routed; 172.0 x 173.9 um core, aspect 0.989 | `make checks` on `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine setup and hold, routed, both modes | no violation | SS setup +24.2 ps, FF hold +0.015 ps (36 of 36 items); the register-driven inputs held by +6.7 ps at FF against a 0 ps minimum in run `2026-12-25-boundary-hold-reset` | `2026-12-26-rebuild`, 7be9e3c |
| Engine RTL match, equivalence, bench on the netlist | pass | pass | `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine max transition, port buffers | 150 ps, a buffer at every port | pass, every input buffered at the floorplan | `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine static IR drop | 1.0% | 0.42% | `2026-12-26-rebuild`, 7be9e3c |
| Engine DRC, LVS | no class of error beyond a stock block's | DRC 3 of 3 items, LVS 7 of 7 items | `2026-12-26-rebuild`, 7be9e3c |
| Engine port skew, clock slew | within 44.4 ps of the mean, 60 ps at TT | 23.9 ps, 23.4 ps | `2026-12-26-rebuild`, 7be9e3c |
| Engine power | | 43.16 mW | `2026-12-26-rebuild`, 7be9e3c |
| Engine hold buffers, SLVT | under 10% of cell area, at most 35% of cells | 4.32%, 4.1% | `make checks` on `2026-12-25-boundary-hold-reset`, 0898245 |
| Engine B0 exposure (own check) | under 3% of instances for A0's margins | 682 of 64,571 instances, 1.1% (671 nets over 100 ps, 11 endpoints under 5 ps) | `make checks` on `2026-12-25-pcd_engine-final`, 2d800c6 |
| Engine B0 repair | at most 4% of instances changed, setup at or above zero | 1,410 of 2,631 changed to global route (1,146 Vt swaps, 304 resizes, 86 buffers); setup +23.9 ps and FF hold +1.0 ps after the swaps, not timed after the rest; not yet routed | `2026-12-25-boundary-hold-reset`, 0898245 |
| Top setup at placement, SS | WNS no worse than -45 ps | WNS -62.0 ps, TNS -0.197 ns with the egress relays, worst the ingress credit outputs on an ideal clock (6 threads); -139.7 ps, TNS -6.02 ns without them on the same netlist (8 threads), worst the egress read select to the stage registers | `2026-12-26-pcd_top-egress-relay`, bd54e23 |
| Top clock tree | spine registers within 60 ps at SS once routed, port registers within 44.4 ps of the mean, engines' leaves within 30 ps of the spine's mean at both corners, clock slew 60 ps at TT | clock tree stage: spread 63.9 ps (SS) and 51.7 ps (FF) on mean arrivals, port registers within 23.2 ps (SS) and 28.9 ps (FF), engines +6 to +27 ps (SS) and -20 to -10 ps (FF), clock slew 41.8 ps at SS; at global route on the engine views of run `2026-12-25-boundary-hold-reset` the register groups spread from 687 to 786 ps at SS, and within 732.7 to 753.2 ps once balanced on the routes; on the rebuilt floorplan the balanced groups lie within 711.3 to 762.8 ps at SS, one gated group of the spine 39 ps late, and retry timer 3's clock gate drives its tree at 304.2 ps of slew; on that route's extraction the south band's registers stood 82.3 ps and the north band's 55.7 ps before the spine's mean at SS, and the engines' registers 10 to 62 ps before it over SS and FF, which the routed balance moved to within 10 ps (bands, SS) and -22 to +14 ps (engines, either corner) by whole buffers | `2026-12-25-pcd_top-clock-corners`, 553d998; `2026-12-26-pcd_top-grt-balance`, ed6c20d; `2026-12-26-pcd_top-egress-spread`, 4f3f966; `2026-12-26-pcd_top-routed-balance`, ab858a1; stands in `signoff/pending` |
| Top setup, hold and overflow, global route | no overflow before detailed routing | 1 overflow at the first route and 2 after the repairs and the balance (15 and 18 before the relays); after the balance SS setup -220.2 ps (TNS -31.5 ns), worst an engine's answer to the dispatcher across the spine, hold -103.2 ps at SS and -112.6 ps at FF, worst ingress buffer entries' scan inputs; the engines within 5 ps of the spine's mean over SS and FF | `2026-12-26-rebuild`, 7be9e3c; stands in `signoff/pending` |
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

- Top timing. The route of run `2026-12-26-pcd_top-egress-spread` misses -197.7 ps of setup at SS and -150.6 and -102.9 ps of hold at SS and FF on its extracted wires. Its causes, read on that route and its global route: the clock bands and engines off the spine's mean once routed (now moved by the routed balance, and the engines by the global route stage's balance too); retry timer 3's clock gate, 28.9 um from its tree at 304.2 ps of slew (gates over 10 um from their trees are now moved to them, 12 on the relay floorplan); the egress read path's detour beside the channels (now relays in the channels); nets that placement estimated short, because the global route stage repairs on placement estimates while any overflow remains; and a cluster buffer beside the centre channel that takes 83.5 ps at FF, so that ingress buffer entries on neighbouring spine leaves are clocked about 140 ps apart, which the balance of the leaves' means does not see and which only hold buffers mend. The routed repair of that route, with the band move, met setup in the resizer's reading, but it left -54.0 ps of hold (TNS -4.6 ns) in its own reading, the worst the egress ready input into a stage's valid register at FF, which the flow's sessions read against a port reference register chosen once for both corners and 62.6 ps before the spine's mean at FF (sign-off chooses it at each corner), and its detailed route of the changes stopped on DRT-1231 at pins of untouched flops, twice in the first pass and once in the third, so the stage now routes every net again from the repair's global routes, which was running at the time of writing. The relay floorplan had reached detailed routing; its routed repair, with both balances, has not run.
- Clock tree once routed. At the clock tree stage the spine structure meets the port register bound and the engines' balance at both corners. On the global routes its leaves spread from 687 to 786 ps at SS and are balanced again there (run `2026-12-26-pcd_top-grt-balance`), and after detailed routing the bands came out early again by 82.3 and 55.7 ps. Each balance moves whole delay buffers of about 22 ps at SS and 14 ps at FF, and a band or engine balanced on the mean of SS and FF stays up to about 20 ps off at each corner. The port skew and clock slew checks have not been run on a route since run `2026-12-24-pcd_top-rebuild`.
- The tree builder's double spacing on its 1,629 root nets sent the top's global route into a restart loop; the rules are now cleared before the route, so the structure's long nets run at default width and spacing.
- IR drop at the top. The IR check takes each engine's power at one node at its centre, where the old upper straps met each engine column at another offset, so the two west engines dropped 2.05% on VDD (run `2026-12-26-pcd_top-egress-spread`). The top's M7 to M9 straps now repeat at the engines' pitch with a VDD strap of each over every engine's node (70d3eac), and sign-off's IR check reads 0.89% on VDD and 1.25% on VSS on the rebuilt top's detailed route before its repair (run `2026-12-26-rebuild`). It has not yet run on a repaired route.
- M7 over the engines opens for the global router (4,497,066 M7 resources against 1,970,682 with M7 on top), and the global route with it times better than a trial with M7 on top (-153.8 against -182.6 ps of setup, run `2026-12-25-pcd_top-route`; the trial ran at 4 threads). The nets between the south band and the spine still go through the channels.
- The last detailed route of the top left one short over `u_engine_2` (`net68193`). The abstract now obstructs the whole outline, but no top has been routed in detail to the end since, so whether the short is gone is not known.
- RTL match at the top. The 86 unpaired registers are explained and fixed in the RTL, and the check pairs every register on a database written from the synthesized netlist. The pending row stays until a routed top confirms it.
- B0. On the rebuilt engine the B0 repair to its global route changes 1,410 of 2,631 allowed cells (run `2026-12-25-boundary-hold-reset`). Its detailed route has not ended in either of two tries (run `2026-12-26-pcd_engine-b0-route`), and no B0 database has been signed off at either level. The top's B0 rules exist, but its trial ran only on the old routed top. B0's 100 ps slew limit comes from its SDC, because the locked limits' `max_slew_ns` cannot be restated.
- The top's B0 exposure (8,694 against 3,229 allowed, run `2026-12-24-pcd_top-rebuild`) has not been measured on the rebuilt top, which repairs slew with a 35% margin for it.
- The hand-off target (`make handoff`) was run only on older A0 databases, and not for B0.
- The top's functional crossings from `scan_in` into the engines' chains are listed as static in `signoff/pcd_top.toml`, which sign-off takes on the reason alone.
- The engine's scan chains end in a buffer at the last flop and one at the `scan_out` pin, and `repair_design` does not split the wire between them (up to about 120 um). At 6 threads four such pins broke the slew limit (run `2026-12-23-pcd_top-signoff`), at 8 threads none did.
- The engine is about twice its cell estimate at every setting of `CHASE_POSITIONS` (see the plan's Sizing section). A sparse failing row costs a Chase pass about 50 cycles at 8 positions, 36 at 16 and 30 at 32 (the slope of one Chase pass over 2, 4 and 8 evenly spread failing rows, in RTL simulation by `tests/unit/chase_row_cost.py`), because words are written back in order behind a 4-word queue. Logic that no failing row uses remains in the Chase unit (the single-flip cancel path, the corrected flag, one fold buffer entry), and the ten pair patterns and the empty pattern never win on a failing row, although they are part of the specified 16 patterns.
- The reset copies put 21 flops outside the scan chains (2 before), and no script places them. The bound on the reset assertion to the egress stages' valid registers was missed by 29.9 ps at placement, because the path runs from the south pin to the synchroniser and on to the stage's copy in the north band, and was met from the clock tree stage on (30.0 ps at global route).
- `flow/cts_skew.tcl` still carries the top's tap-sharing option, which only the old tap scheme used. `flow/sdc_readback.tcl` repeats the Liberty loop of `flow/corners.tcl`, which every stage's checksum covers.
- The top's func constraints drop setup from `scan_in` (3f4e2a7). Its proof is the target check `scan_in loads other than SI`, the scan shift simulation and the kit's SE-conditioned SI checks.

## Build and test

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist. The function and layout halves run side by side; a run from a clean clone with an empty HOME took 15 min 24 s on an idle machine (commit b6f1543) and 27 min 41 s, 23 min 5 s, 24 min 41 s and 25 min 30 s with routing runs and trials beside it (commits 5ed9a1f, 2926d6a, fd7ec52 and ff9f7fc). On the replaced machine it took 20 min 11 s beside the engine's build (060e776) and 14 min 56 s beside the end of the top's sign-off run (8b35eee), 18 min 5 s beside the engine's sign-off run and the top's clock tree stage (4608519), 15 min 31 s beside the top's clock tree stage (22f65a2), 17 min 14 s (6588842), 14 min 41 s beside the engine's detailed route and the top's global route (6c2ea28), 15 min 14 s beside the top's global route (7ef393b), 14 min 12 s beside the end of the top's clock tree trials (64cfa29), 23 min 28 s beside the engine's sign-off run and its B0 route (615e3eb), 20 min 44 s beside the top's clock tree stage (6d5bee5), 23 min 50 s beside the top's band trial (72c31e7), and 24 min 52 s beside the top's sign-off run and routed repair (b6008f5). Items that fail and are listed in `signoff/pending` leave a run OPEN, which passes.

`make` builds both levels to GDS: the engine through routing, a timing repair on its extracted routes, the final stage, GDS and one Liberty view per corner, and the top, which is floorplanned and placed on the placed engine's abstract and reads the routed engine's views from its clock tree on. From a clean folder on this machine (run `2026-12-23-pcd_top-gds`, 8 threads) the engine took 2 h 10 min to its views (routing 1 h 35 min, 28.1 GB). In run `2026-12-24-pcd_top-rebuild` the engine took 1 h 31 min from its clock tree to its views (detailed routing 1 h 8 min, 24.8 GB), and the top its floorplan and placement 7 min, its clock tree 14 min, its global routing and repairs 27 min, and its detailed routing 1 h 43 min at a peak of 37.7 GB, so nothing large should run beside it. In run `2026-12-25-boundary-hold-reset` the engine took 2 h 29 min from an empty folder to its views (detailed routing 1 h 50 min, 24.8 GB), and the engine's B0 detailed route (about 22 GB) was killed for memory beside a sign-off run and CI. In run `2026-12-26-pcd_top-grt-balance` the top's global route stage with its clock balance took 1 h 17 min at 5.95 GB, and in run `2026-12-26-pcd_top-egress-spread`, with little overflow left, 45 min, and the top's detailed route 2 h 38 min at 10 threads and 24.9 GB. The engine's whole `signoff` run takes about 28 to 38 minutes at `-j 6`, the top's about 2 hours at `-j 10`. `make signoff` runs `signoff` whole on the engine and then the top, followed by the project's own checks. Build products go to `build/`, which may be a link to a cache folder.

`make b0` builds the B0 stepping of both levels from the routed A0 databases (`engine-b0`, then `top-b0`, at 4 threads, scripts in `eco/`). `make handoff` builds the hand-off views of A0 and B0 at both levels into `build/handoff/{a0,b0}/{pcd_engine,pcd_top}/`: GDS, LEF, Liberty at SS, TT and FF (one corner a session, without port drivers, the top's on the engine's views of the same corner), the netlist, one SPEF that serves every corner (the kit's extraction rules hold one model), and a plain SDC for each mode, read back on the netlist in OpenSTA without a message. `make signoff` also signs off B0 at both levels (reports in `build/signoff/pcd_engine_b0` and `build/signoff/pcd_top_b0`) and ends with `make handoff`.

The project's own checks for what `signoff` does not measure are `make checks` (scan shift through every chain, a four-state simulation after reset, SLVT and hold-buffer shares, chain lengths, channel widths, utilization, IR split and B0 exposure) and `make check-flat` (the top timed flat with every engine's netlist and SPEF), described in `doc/checks.rst`. They are not part of CI.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the machine's `signoff` command, which reads `signoff/pcd_top.toml` and `signoff/pcd_engine.toml`, and for B0 `signoff/pcd_top_b0.toml` and `signoff/pcd_engine_b0.toml`. Only its SIGNOFF PASS counts as signed off.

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
