Runs
====

Every run that decided something, in order. Setup figures are at the slow corner (SS) with 5% OCV and 27 ps of setup uncertainty. Hold at placement is with an ideal clock and means little. Area is the placed cell area without macros, and utilization counts cells, taps and macros over the core. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 8 8 22

   * - Run (record)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, utilization
   * - engine placement, first (``2026-12-21-pcd_engine-place``)
     - stopped in placement after 27 min
     - -
     - -
     - -
     - -
     - -
     - -
   * - engine placement, 16 Chase positions (same record)
     - global placement
     - +33.5
     - 0
     - -4.4
     - -
     - -
     - 63,267 cells, 54.22%
   * - engine placement, 8 Chase positions (same record)
     - global placement
     - +23.5
     - 0
     - -4.4
     - -
     - -
     - 57,449 cells, 54.32%
   * - top placement, first (``2026-12-21-pcd_top-place``)
     - global placement
     - -1,495.6
     - -19,673
     - -
     - -
     - -
     - 47,762 cells, 78.06%
   * - top placement, repair after stitching (same record)
     - global placement
     - -299.5
     - -2,373.6
     - -
     - -
     - -
     - 56,707 cells, 78.34%
   * - top placement, 37 spine chains, 16-beat egress buffers (``2026-12-21-pcd_top-egress``)
     - global placement
     - -199.6
     - -3,263.9
     - -5.7
     - -
     - -
     - 59,681 cells, 78.44%
   * - top placement, ready selects prepared states (same record)
     - global placement
     - -187.1
     - -1,220.3
     - -5.7
     - -
     - -
     - 78.44%
   * - top placement, one-hot egress head (same record)
     - global placement
     - -148.5
     - -788.4
     - -4.8
     - -
     - -
     - 78.34%
   * - top placement, pin registers under their pins (same record)
     - global placement
     - -539.2
     - -2,227.1
     - -5.5
     - -
     - -
     - 78.34%
   * - engine back end, 16 Chase positions (``2026-12-21-pcd_engine-backend``)
     - detailed routing, stopped
     - -2.5 at global route
     - -7.4
     - +19.9 (SS), +10.0 (FF)
     - 0
     - 21,361 after the first pass
     - 6,606 hold buffers after the tree
   * - engine clock tree, 8 Chase positions (``2026-12-21-pcd_engine-cts``)
     - clock tree
     - -22.5
     - -160.6
     - +21.3 (SS), +9.7 (FF)
     - -
     - -
     - 4,901 hold buffers
   * - engine global routing, 8 Chase positions (same record)
     - global routing
     - -0.7
     - -0.7
     - +20.9 (SS), +9.2 (FF)
     - 0
     - -
     - 630.5 mm of wire
   * - top placement, egress output stage placed freely (``2026-12-21-pcd_top-stage``)
     - global placement
     - -34.2
     - -220.4
     - -
     - -
     - -
     - 78.55%
   * - top placement, stage fixed in the north band (same record)
     - global placement
     - -104.8
     - -2,004.0
     - -5.8
     - -
     - -
     - 78.57%
   * - top placement, stage fixed, registered read decision (same record)
     - global placement
     - +11.0
     - 0
     - -5.7
     - -
     - -
     - 59,414 cells, 78.58%
   * - engine routed, 8 Chase positions, 30 ps input minimum (``2026-12-21-pcd_engine-route``)
     - GDS and views
     - +9.1 (SS, extracted)
     - 0
     - +14.3 (SS), +1.0 (FF)
     - 0
     - 0 router violations
     - 65,211 cells, 9,739.9 um2, 57.3%
   * - engine whole sign-off (``2026-12-21-pcd_engine-signoff``)
     - sign-off, FAIL on rtl, structure, electrical
     - +9.1
     - 0
     - +0.95 (FF)
     - -
     - 0 (deck), 23,068 stock markers
     - 57.3%
   * - top clock tree, engines on the stock tree (``2026-12-21-pcd_top-cts``)
     - clock tree, stopped in hold repair
     - -
     - -
     - 13,968 endpoints short
     - -
     - -
     - 770.6 ps skew
   * - top clock tree, engines held off and balanced (same record)
     - clock tree, stopped in hold repair
     - -
     - -
     - -
     - -
     - -
     - 780.3 ps skew
   * - engine slew repair on the routed wires (``2026-12-21-pcd_engine-signoff``)
     - detailed routing of 495 repaired nets, crashed (signal 11)
     - -
     - -
     - -
     - -
     - -
     - 109 slew misses found, 47 resized, 84 buffers, 30.6 GB
   * - engine structure check with the unread bits listed (same record)
     - sign-off, structure only, PASS
     - -
     - -
     - -
     - -
     - -
     - 7 of 7 items
   * - top clock tree trials, split gates, block branches, balanced leaves (``2026-12-22-pcd_top-cts``)
     - clock tree, before repair
     - -
     - -
     - -
     - -
     - -
     - registers 579 to 759 ps at SS, then -44 to +51 ps of the mean
   * - top clock tree stage (same record)
     - clock tree with repair
     - -20.5
     - -69.8
     - -37.5 (SS), -49.2 (FF)
     - -
     - -
     - 1,229 hold cells, port registers -22 to +35 ps of the mean at SS
   * - top global routing (same record)
     - global routing, stopped after 36 min; one iteration in a trial
     - -
     - -
     - -
     - 10,113
     - -
     - 90% of it along the engines' pin faces in the spine
   * - engine rebuild (``2026-12-22-pcd_engine-rebuild``)
     - GDS and views
     - -32.9 (final stage)
     - -638.2
     - +18.2 (SS), +2.5 (FF)
     - 0
     - 0 router violations
     - 65,809 cells, 9,791.5 um2, 53.7%
   * - engine rebuild, whole sign-off (same record)
     - sign-off, FAIL on slack (rtl and record only on stale entries)
     - -30.9
     - -539
     - +2.5 (FF)
     - -
     - 0 (deck), 24,730 stock markers
     - 53.7%
   * - top global routing trials on the placement, density 0.60, 0.45 and routability-driven (``2026-12-22-pcd_top-cts``)
     - global routing, one iteration
     - +11.0, -28.8, +7.0
     - -
     - -
     - 4,938, 6,485, 5,104
     - -
     - -
   * - top placed on the rebuilt engine's early views (``2026-12-22-pcd_engine-rebuild``)
     - global placement
     - -23.3
     - -63.6
     - -5.6
     - -
     - -
     - 59,796 cells, 79.08%
   * - engine clock tree stage again with the final clock scripts (``2026-12-22-pcd_engine-rebuild`` placement)
     - clock tree
     - +0.5
     - 0
     - +12.4 (SS), +9.9 (FF)
     - -
     - -
     - same figures as the rebuild's own clock tree stage
   * - top leaf balancing that also stops at the FF mean (``2026-12-22-pcd_top-cts``), not kept
     - clock tree, before repair
     - -
     - -
     - -
     - -
     - -
     - ingress input flops -30 to +36 ps at SS, -7 to +35 ps at FF
   * - top placement, soft channel blockages, density 0.60 (``2026-12-22-pcd_top-density``)
     - global placement, one routing pass
     - -76.9
     - -6,266
     - -5.0
     - 11,680
     - -
     - 61,465 cells, 79.14%
   * - top placement, soft channel blockages, density 0.40 (same record)
     - global placement, one routing pass
     - -59.8
     - -248.5
     - -5.1
     - 25,468
     - -
     - 79.17%
   * - top placement, no blockages, density 0.40, kept (same record)
     - global placement, one routing pass
     - -0.8
     - -1.3
     - -5.5
     - 4,644
     - -
     - 79.07%
   * - engine rebuilt on the replaced machine, whole ``signoff`` (same record)
     - GDS, views, SIGNOFF OPEN
     - -28.6
     - -652.9
     - +2.4 (FF)
     - -
     - 0
     - 65,796 cells, 9,790.3 um2
   * - top placement by ``make top-place``, density 0.40, 8 threads (``2026-12-22-pcd_top-crossing``)
     - global placement, one routing pass
     - +4.5
     - 0
     - -4.8
     - 4,659 (3,255 at capacity 0, 16 nets)
     - -
     - 59,634 cells, 79.08%
   * - top without a band under the bottom engines (same record)
     - global placement, one routing pass
     - -66.0
     - -151.3
     - -3.7
     - 6,994
     - -
     - 59,731 cells
   * - top without the band, one channel a port (same record)
     - global placement, one routing pass
     - -
     - -
     - -
     - 10,449
     - -
     - -
   * - top kept placement, 50 congestion iterations (same record)
     - global route, 17 extra iterations, 27 min
     - -1,311.6
     - -18,271.9
     - -4.7
     - 0
     - -
     - 59,634 cells
   * - engine rebuilt from the scripts of 0254d0d, whole ``signoff`` (``2026-12-22-pcd_top-route``)
     - GDS, views, SIGNOFF OPEN
     - -13.3
     - -112
     - +3.9 (FF)
     - -
     - 0
     - 65,706 cells, 9,780.5 um2
   * - top clock tree, first try (same record)
     - stopped in setup repair after 40 min
     - -131.3
     - -
     - -
     - -
     - -
     - -
   * - top placed again with the func exception on ``scan_in`` (same record)
     - global placement
     - +59.6
     - 0
     - -5.8
     - -
     - -
     - 59,850 cells, 79.08%
   * - top clock tree and repair (same record)
     - clock tree, placement parasitics
     - -28.6
     - -184.5
     - -91.5 (SS), -69.1 (FF)
     - -
     - -
     - -
   * - top, south band closed to cells, scan enable groups by band (``2026-12-22-pcd_top-crossing``)
     - global placement, one routing pass
     - -7.6
     - -9.4
     - -4.6
     - 6,449 (4,573 at capacity 0, 24 nets)
     - -
     - -
   * - top, and each ingress port on one channel (``2026-12-22-pcd_top-crossing``)
     - global placement, one routing pass
     - -59.1
     - -85.1
     - -4.9
     - 4,273 (3,052 at capacity 0, 19 nets)
     - -
     - -
   * - top, and each egress port on one channel, chains turned at the spine, kept (same record)
     - global placement, one routing pass
     - +5.6
     - 0
     - -4.4
     - 2,513 (1,089 at capacity 0, 614 the ideal clock)
     - -
     - 60,092 cells
   * - engine repair on the routed database, hold margin 10 ps (``2026-12-22-pcd_top-route``)
     - stopped in detailed routing after 90 min
     - -13.4 before
     - -113.5 before
     - +1.1 (FF) before
     - -
     - -
     - 597 cells changed, 570 hold buffers
   * - engine repair on the routed database, no hold margin (same record)
     - killed for memory in detailed routing
     - -13.4 before
     - -113.5 before
     - +1.1 (FF) before
     - -
     - -
     - 27 cells changed
   * - top routing stage on the clock tree database of 3f4e2a7 (same record)
     - stopped in global routing after 3 h 34 min
     - -
     - -
     - -
     - -
     - -
     - -
   * - top placement from 2926d6a, by ``make`` (``2026-12-23-pcd_top-route``)
     - global placement, one routing pass
     - +36.6 (placement), -2.9 (routing pass)
     - 0
     - -4.7
     - 2,570 (1,065 at capacity 0, 614 the ideal clock)
     - -
     - 60,092 cells, 79.08%
   * - top, routability-driven placement (same record)
     - global placement, one routing pass
     - -13.5
     - -186.5
     - -4.4
     - 10,371 (8,844 at capacity 0)
     - -
     - -
   * - top, density 0.30 (same record)
     - global placement, one routing pass
     - -56.2
     - -832.0
     - -5.8
     - 9,889 (8,703 at capacity 0)
     - -
     - -
   * - top, density 0.30 and 1,800 spine tracks (same record)
     - failed in detailed placement (``DPL-0036``)
     - -
     - -
     - -
     - -
     - -
     - -
   * - top clock tree on the engine views of 0254d0d, trial (same record)
     - clock tree, placement parasitics
     - -14.5
     - -54.9
     - -51.6 (SS), -74.7 (FF)
     - -
     - -
     - 656 hold buffers
   * - top global route, 15 iterations, tree rule kept, trial (same record)
     - stopped after 38 iterations in 70 min, rule dropped from 2 nets
     - -
     - -
     - -
     - -
     - -
     - -
   * - top global route, 15 iterations, default rule on clock nets, trial (same record)
     - global route, 32 min
     - -148.8
     - -30,833
     - -118.1
     - 532
     - -
     - -
   * - top global route with CUGR, trial (same record)
     - global route, 6.5 min
     - -4,931.1
     - -
     - -494.4
     - 91,656 (49,846 nets)
     - -
     - -
   * - engine from the scripts of 39c7f9b, by ``make`` (``2026-12-23-pcd_top-route``)
     - whole ``signoff``: OPEN (slack, electrical, mutants)
     - -21.7
     - -195.8
     - +2.5 (FF)
     - 0
     - 0
     - 65,728 cells, 53.69%
   * - engine repair on the routed database, no hold margin, third trial (same record)
     - crashed in detailed routing (signal 11)
     - -21.4 before
     - -190.5 before
     - -2.7 (FF) before
     - -
     - -
     - 27 cells changed, 52 nets
   * - engine placement with the chain ends buffered at the pins, trial of fd7ec52 (same record)
     - global placement
     - +23.1
     - 0
     - +4.4
     - -
     - -
     - no scan output over the slew limit, 50.61%
   * - top clock tree from 39c7f9b, by ``make`` (same record)
     - clock tree, placement parasitics
     - -14.5
     - -56.4
     - -51.6 (SS), -74.7 (FF)
     - -
     - -
     - 656 hold buffers, 7.16% of cell area
   * - top routing stage from 39c7f9b, by ``make`` (same record)
     - global route ended after 30 iterations, 1 h 45 min; detailed routing running when recorded
     - -
     - -
     - -
     - 425 (120 at capacity 0)
     - -
     - -
   * - engine from the scripts of 303c4ac, by ``make`` (``2026-12-23-pcd_top-signoff``)
     - whole ``signoff``: FAIL on the record only; open slack, electrical, mutants
     - -2.4
     - -2.4
     - +3.5 (FF)
     - 0
     - 0
     - 65,669 cells, 53.70%
   * - top routing stage from 8670361 on the engine of 39c7f9b, by ``make`` (same record)
     - stopped in repair_design 1 h 48 min after the first global route (29 min)
     - -
     - -
     - -
     - 339
     - -
     - 60,272 cells placed
   * - top routing stage from b544c73, by ``make`` (same record)
     - crashed in setup repair (signal 11, ``UnbufferMove``)
     - -
     - -
     - -
     - 339
     - -
     - -
   * - top routing stage from 175dec6, by ``make`` (same record)
     - repairs ended in 4 min; detailed placement failed on 9 long-wire buffers (``DPL-0036``)
     - -
     - -
     - -
     - 339
     - -
     - 1,022 repair buffers
   * - top placement, clock tree and routing stage from 060e776 on the engine of 303c4ac, by ``make`` (``2026-12-23-pcd_top-first-pass``)
     - stopped in detailed routing when the machine was replaced
     - -164.7 (global route)
     - -46,586
     - -107.7 (SS), -125.4 (FF)
     - 419 first, 0 printed after repair, not measured
     - -
     - 60,219 cells placed, 79.09%
   * - engine rebuilt from a clean folder at 8 threads, scripts of 060e776, whole ``signoff`` (``2026-12-23-pcd_top-gds``)
     - GDS, views, SIGNOFF OPEN (mutants)
     - +24.9
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 65,582 cells, 53.67%
   * - top routing stage on the same build (same record)
     - killed for memory 25 min into detailed routing
     - -203.9 (global route)
     - -56,487
     - -79.1 (SS), -102.5 (FF)
     - 458 first, 0 printed after repair, not measured
     - -
     - 60,219 cells placed
   * - top detailed route from the global route database, final, GDS (same record)
     - GDS
     - -151.6
     - -31,193
     - -78.8 (SS), -92.1 (FF)
     - 0
     - 6 router markers
     - 81,838 cells, 13,594.1 um2
   * - top whole ``signoff`` on the first routed database, and ``make check-flat`` (same record)
     - sign-off groups as recorded; flat timing at both corners in both modes
     - -151.6
     - -31,110
     - -79.7 (SS), -91.8 (FF); flat -102.7 (SS), -95.9 (FF)
     - -
     - 4 (M6.AUX.3), 1 LVS short
     - equivalence fails on 878 registers
   * - top clock tree stage again with taps on the own branch, by hand (same record)
     - clock tree, placement parasitics
     - -35.7
     - -322.0
     - -46.7 (SS), -67.9 (FF)
     - -
     - -
     - 1,367 hold buffers, no changed gating
   * - engine rebuilt from its clock tree with taps on the own branch, 8 threads (``2026-12-24-pcd_top-rebuild``)
     - GDS, views, whole ``signoff``
     - -0.9 (sign-off -1.1)
     - -0.9
     - +4.0 (FF)
     - 0
     - 0
     - 65,516 cells, 9,772.1 um2
   * - top global route with double spacing on 2,778 clock trunk nets, by hand (same record)
     - stopped in the first global route after 56 min
     - -
     - -
     - -
     - -
     - -
     - -
   * - top placement with port buffers (same record)
     - global placement
     - -4.9
     - -4.9
     - -
     - -
     - -
     - 60,544 cells
   * - top clock tree stage, one tap buffer a late group (same record)
     - stopped in hold repair (RSZ-0060, 8,550 hold buffers)
     - -
     - -
     - -
     - -
     - -
     - port registers from -132.0 ps of the mean
   * - top clock tree with shared taps, routing, final, GDS (same record)
     - GDS
     - -156.7
     - -54,648
     - -97.1 (SS), -89.4 (FF)
     - 861 first, 0 printed after repair, not measured
     - 2 router markers
     - 80,735 cells, 13,443.2 um2
   * - top whole ``signoff`` on the rebuilt routed database (same record)
     - sign-off groups as recorded
     - -156.7
     - -55,120
     - -97.1 (SS)
     - -
     - 2 (M6.AUX.3), 1 LVS short
     - equivalence and gate-level bench pass
   * - engine repair on the routed database, by hand, without detailed route (same record)
     - timing repair on extracted wires
     - +21.0 (estimate)
     - 0
     - +10.0 (FF)
     - -
     - -
     - 1 Vt swap, 147 hold buffers
   * - engine repair stage on the routed database, resizer and detailed route (``2026-12-24-pcd_engine-repair``)
     - stopped in detailed route (DRT-1231), twice
     - -0.9
     - -0.9
     - +2.0 (FF, shift paths included)
     - -
     - -
     - 1 cell resized (``HB4xp67`` to ``BUFx4``)
   * - engine repair stage by Vt swap with the incremental global route open, final, views, ``signoff`` (same record)
     - ``signoff`` stopped after lvs and parasitics failed on 2 unrouted nets
     - +21.0 (flow)
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 1 Vt swap, its 2 nets' wires lost
   * - engine repair stage by Vt swap in place, final, GDS, views, whole ``signoff`` (same record)
     - GDS, views, whole ``signoff``
     - +21.0
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 65,516 cells, 9,772.1 um2, 1 Vt swap
   * - top global route, second repair on global-route estimates (``2026-12-24-pcd_top-grt-trials``)
     - stopped in the second ``repair_design`` after about 43 min
     - -159.5 (first round)
     - -
     - -
     - 861 first, 0 printed after repair, not measured
     - -
     - 778 buffers in 482 nets
   * - top global route, slew margin 35% (same record)
     - stopped in the second ``repair_design`` after about 43 min
     - -220.5 (first round)
     - -
     - -
     - 861 first, 0 printed after repair, not measured
     - -
     - 3,519 buffers in 1,947 nets
   * - top clock tree and global route on the repaired engine's views (``2026-12-24-pcd_engine-repair``)
     - global route; detailed route not finished
     - -156.0
     - -19,825
     - -43.2 (SS), -57.3 (FF)
     - 863 first, 0 printed after repair, not measured
     - -
     - -
   * - top power and IR drop with the corrected limits, final database of the rebuild (``2026-12-24-pcd_top-power-ir``)
     - ``signoff --only power,ir``
     - -
     - -
     - -
     - -
     - -
     - power 401.23 mW; IR 27.89% VDD, 26.65% VSS
   * - top global route with M8 at zero capacity, no constraints read (``2026-12-24-pcd_top-m7``)
     - first global route
     - -
     - -
     - -
     - 1,212 (997 with M7 on top)
     - -
     - M7 resources 4,570,061 (2,083,361)
   * - top band replan, pins spread along both edges (same record)
     - global route
     - -228.7
     - -120,500
     - -155.9 (FF)
     - 1,087 first, 0 printed after repair, not measured
     - -
     - placement WNS -99.9, reverted
   * - top clock structure trials A to E on the rebuild's placement (``2026-12-24-pcd_top-spine-tree``)
     - clock tree stage, placement estimates
     - -
     - -
     - -
     - -
     - -
     - register spread at SS 620 to 719 ps (E)
   * - engine B0 ECO on the repaired engine (``2026-12-24-pcd_engine-b0``)
     - repair to global route; detailed route stopped at 16 GB; ``signoff`` of the Vt swaps
     - +21.1 (swaps), +19.1 (estimate)
     - 0
     - +1.3 (FF, 10 ps)
     - -
     - -
     - 1,005 of 2,620 cells changed (swaps), 1,399 (full)
   * - engine rebuild with the two-slot Chase unit (``2026-12-25-pcd_engine-rebuild``)
     - detailed route; repair stage stopped on DRT-1231, then its hold swap run by hand; final stage not run
     - +15.1
     - 0
     - -4.8 (FF), +1.2 after one Vt swap
     - 0
     - 0
     - 50,081 cells after synthesis, die 30,638 um2
   * - top rebuild with the reset copies and the spine clock structure, on the earlier engine views (``2026-12-25-pcd_top-spine``)
     - clock tree stage; global route with the trunk rule stopped in its restart loop, without it not finished
     - -8.7
     - -58
     - +11.4 (SS), -49.5 (FF)
     - -
     - -
     - placement WNS +42.0 ps, die 327,143 um2
   * - top B0 ECO on the old routed top of ``2026-12-24-pcd_top-rebuild``, A0 engine views standing in (``2026-12-25-pcd_top-b0``)
     - repair to global route; detailed route, final stage and ``signoff`` not run
     - -134.5 (A0 wires)
     - -
     - -102.1 (SS), -94.4 (FF)
     - -
     - -
     - 3,229 of 3,229 cells changed, 5,320 nets over 95 ps left
   * - engine rebuilt to its final database (``2026-12-25-pcd_engine-final``)
     - sign-off: every group but electrical (``rst_n`` without a port buffer)
     - +22.4
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 64,567 cells, 9,640.6 um2, die 30,638 um2
   * - top clock tree balanced over both corners, trials on the earlier engine views (``2026-12-25-pcd_top-clock-corners``)
     - clock tree stage
     - -9.4
     - -58.5
     - +12.1 (SS), -31.7 (FF)
     - -
     - -
     - register spread 63.9 ps at SS, port registers within 28.9 ps
   * - top on the final engine views (``2026-12-25-pcd_top-route``)
     - global route; detailed route stopped at about 300 violations
     - -153.8
     - -45,023
     - -42.9 (SS), -61.3 (FF)
     - 1,507 first, 0 printed after repair, not measured
     - -
     - 3,542 slew buffers at the 35% margin
   * - engine B0 repair on the final engine (``2026-12-25-pcd_engine-b0``)
     - repair to global route
     - -0.3 (estimate)
     - -
     - +1.0 (FF, 10 ps)
     - -
     - -
     - 1,299 of 2,582 cells changed
   * - engine port buffer by ECO on the routed engine, trial (``2026-12-25-pcd_engine-final``)
     - routed repair with one added buffer; detailed route stopped on DRT-1231 in three tries, fourth stopped by hand
     - -
     - -
     - -
     - -
     - -
     - step taken out of the flow
   * - top global route with M7 on top, trial at 4 threads (``2026-12-25-pcd_top-route``)
     - global route
     - -182.6
     - -108,208
     - -91.9 (SS), -123.3 (FF)
     - 1,476 first, 0 printed after repair, not measured
     - -
     - M8 at zero capacity kept
   * - top clock tree with repeaters every 50 um, trial (``2026-12-25-pcd_top-clock-corners``)
     - global route
     - -169.6
     - -41,068
     - -49.5 (SS), -69.9 (FF)
     - 1,441 first, 0 printed after repair, not measured
     - -
     - spread 62.7 ps at SS at the clock tree stage; setting kept at 100 um
   * - engine clock tree at fda2b59 for the input hold comparison (``2026-12-25-boundary-hold-reset``)
     - clock tree
     - 0.0
     - 0
     - -12.1 (FF, register-driven inputs against 0 ps)
     - -
     - -
     - 4,412 hold buffers
   * - engine rebuilt with input buffers and the 0 ps minimum (``2026-12-25-boundary-hold-reset``)
     - SIGNOFF PASS, after the pending row was removed
     - +23.9
     - 0
     - +0.07 (FF)
     - 0
     - 0
     - 9,732.7 um2, 53.62%
   * - top rebuilt on those engine views (``2026-12-25-boundary-hold-reset``)
     - global route
     - -311.1
     - -62,942
     - -97.1 (SS), -108.9 (FF)
     - 1,245 first, 1,503 after repair (printed as 0)
     - -
     - 60,471 cells placed; reset bound met by 30.0 ps
   * - top detailed route on that global route, stopped (``2026-12-26-pcd_top-grt-balance``)
     - second detailed route iteration
     - -
     - -
     - -
     - 1,503 left by the global route, printed as 0
     - 51,708, then 7,773
     - stopped after 2 h 22 min
   * - top global route with the clock leaves balanced on the routes (``2026-12-26-pcd_top-grt-balance``)
     - global route
     - -263.5
     - -34,379
     - -53.2 (SS), -71.5 (FF)
     - 1,245 first, 1,483 at the end
     - -
     - register groups within 732.7 to 753.2 ps at SS
   * - engine B0 detailed route (``2026-12-26-pcd_engine-b0-route``)
     - detailed route, stopped on DRT-1231
     - -
     - -
     - -
     - -
     - 656 at the second iteration
     - 2 h 26 min, 23.5 GB
   * - top with 15 um south and north bands, trial (``2026-12-26-pcd_top-grt-balance``)
     - first global route, then stopped
     - -133.7 (placement)
     - -16,726 (placement)
     - -
     - 2,020 first (1,245 on 10 um bands)
     - -
     - 61,074 cells, 77.34%, die 334,836 um2
   * - top with spread egress pins on the 63.45 um spine, trial A (``2026-12-26-pcd_top-egress-spread``)
     - first global route, then stopped
     - -16.7 (placement), -15.4 (clock tree)
     - -33 (placement)
     - -46.5 (FF, clock tree)
     - 517 first
     - -
     - 60,854 cells, 79.12%, die 327,332 um2
   * - top with spread egress pins and a 71.01 um spine, B (``2026-12-26-pcd_top-egress-spread``)
     - global route
     - -198.8 (-72.9 at placement)
     - -40,025
     - -158.0 (SS), -110.3 (FF)
     - 15 first, 18 at the end
     - -
     - 61,877 cells, 77.80%, die 333,010 um2
   * - top detailed route of B (``2026-12-26-pcd_top-egress-spread``)
     - detailed route
     - -197.7 (extracted)
     - -107,903
     - -150.6 (SS), -102.8 (FF)
     - -
     - 7 router markers
     - 2 h 38 min, 24.9 GB
   * - top timing repair on the extracted routes of that detailed route (``2026-12-26-pcd_top-egress-spread``)
     - repair, its detailed route stopped (DRT-1231 once, second try stopped at session end)
     - about -49 (resizer's reading)
     - about -16,182 (resizer's reading)
     - 1,525 hold buffers added (counted in the database; RSZ-0032 gives the last pass only)
     - -
     - -
     - 4,146 cells changed, 7,178 nets to reroute
   * - sign-off and flat timing of that detailed route before repair (``2026-12-26-pcd_top-egress-spread``)
     - sign-off run, IR, DRC, routing and clock checks unfinished
     - -197.7 (flat -227.9)
     - -109,700
     - -150.6 (SS), -102.9 (FF)
     - -
     - LVS 1 short
     - 990 pins over the slew limit at SS
   * - top without egress relays, tie cells and gate move, placement (``2026-12-26-pcd_top-egress-relay``)
     - placement, clock tree stage stopped
     - -139.7
     - -6,019
     - -
     - -
     - -
     - 11,250 um2, 77.8%
   * - top with egress relays in the channels, placement to global route (``2026-12-26-pcd_top-egress-relay``)
     - global route; detailed route running
     - -62.0 (placement), -5.7 (tree), -227.6 (global route, balanced)
     - -197 (placement), -72,329 (global route)
     - -53.9 (FF, tree), -172.7 (FF, global route)
     - 3 first, 4 after repairs
     - -
     - 11,229 um2, 77.8% (placement)
   * - top routed repair with the clock bands balanced on the extracted routes (``2026-12-26-pcd_top-routed-balance``)
     - repair; detailed route of its changes stopped three times on DRT-1231, then a full route from its global routes
     - +5.0 (resizer's reading)
     - 0 (resizer's reading)
     - -54.0 (resizer's reading), TNS -4.6 ns; 1,441 hold buffers added
     - -
     - -
     - 2,922 cells changed, 5,590 nets to reroute
   * - top upper straps at the engines' pitch, own IR probe on the placed top (``2026-12-26-pcd_top-engine-grid``)
     - placement (floorplan changed in its grid only)
     - -62.0
     - -197
     - -
     - -
     - -
     - probe IR 0.83% (VDD) and 1.21% (VSS), from 1.98% and 1.92%
   * - both levels rebuilt from an empty folder, engine (``2026-12-26-rebuild``)
     - sign-off, SIGNOFF PASS pcd_engine
     - +24.2
     - 0
     - +0.015 (FF)
     - -
     - 0
     - 9,728.6 um2, 53.6%
   * - same run, top
     - detailed route, 6 markers (one net); routed repair and full route to the final stage, -72.0 ps setup (TNS -1.2 ns), -41.5 (SS) and -49.8 ps (FF) hold in the final stage's reading
     - -220.2 (after the balance)
     - -31,468
     - -103.2 (SS), -112.6 (FF)
     - 1 first, 2 final
     - -
     - -
   * - engine rebuilt on a slower machine (``2026-12-27-rebuild``)
     - sign-off, SIGNOFF PASS pcd_engine
     - +22.6
     - 0
     - +1.05 (FF)
     - 0
     - 0
     - 9,721.5 um2, 53.6%
   * - same run, top
     - global route (clock tree stage with the figures of ``2026-12-26-rebuild``); not routed in detail
     - -191.2 (after the balance)
     - -31,397
     - -59.0 (SS), -81.3 (FF)
     - 3 first, 3 final
     - -
     - -
   * - two resets in mid-decode added to the bench's ``reset`` run (``2026-12-28-reset-mid-decode``)
     - RTL bench and mutants at both levels, no layout; the row decoder's lost ``valid_1`` reset now fails the run
     - -
     - -
     - -
     - -
     - -
     - -
   * - engine rebuilt on a replaced machine, top to its global route with SLVT reset flops (``2026-12-28-pcd_top-reset-bound``)
     - engine: sign-off, SIGNOFF PASS pcd_engine
     - +23.9
     - 0
     - +0.72 (FF)
     - 0
     - 0
     - 9,728.5 um2
   * - same run, top
     - detailed route, 6 markers on one net at ``u_engine_5``'s corner; at global route the reset bound -22.0 ps into ``g_ingress[1]``'s credit register, boundary setup -292.8 ps
     - -292.8 (after the balance)
     - -25,552
     - -119.1 (SS), -66.4 (FF)
     - 3 first, 3 final
     - 6
     - -
