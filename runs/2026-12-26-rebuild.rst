Both levels rebuilt from an empty build folder, 2026-12-26
==========================================================

The machine was replaced and its build folder was empty, so ``make`` rebuilt the engine from its RTL and the top from its RTL on the new engine views, with the scripts of 7be9e3c: the egress relays of 8efaaf7, the clock gate move of bd54e23, both clock balances of ab858a1 and e031091, the full route after the routed repair of f543836, and the top's grid at the engines' pitch of 70d3eac (run ``2026-12-26-pcd_top-engine-grid``).

Engine
------

``make engine-views engine-final engine-gds`` at 8 threads took 1 h 31 min from the RTL to the GDS, 1 h 3 min of it in detailed routing (peak 23.2 GB). The routed repair only swapped Vt in place (4 cells), so no second detailed route ran. ``signoff run signoff/pcd_engine.toml -j 6`` on it::

    SIGNOFF PASS pcd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Engine
     - run ``2026-12-25-boundary-hold-reset`` (0898245)
     - this run (7be9e3c)
   * - setup at SS, hold at FF
     - +23.9 ps, +0.07 ps
     - +24.2 ps, +0.015 ps
   * - cells placed, cell area
     - 65,787
     - 65,746, 9,728.6 um2
   * - port skew, clock slew at TT
     - 22.3 ps, 22.9 ps
     - 23.9 ps, 23.4 ps
   * - power, IR drop
     - 43.15 mW, 0.42%
     - 43.16 mW, 0.42%

The engine's stages changed between the two runs only in procedures moved between files and the global route stage's reading of its overflow, but the routed engines differ by 41 cells, so the engine was signed off again.

Top to global route
-------------------

Floorplan, placement (6 threads), clock tree and global route (8 threads) ran by ``make`` on those views. Placement and the clock tree stage gave the figures of the relay trial of run ``2026-12-26-pcd_top-egress-relay`` exactly, since the grid change does not reach them: setup -62.0 ps (TNS -0.197 ns) at placement, and -5.7 ps at SS with hold -28.9 ps at SS and -53.9 ps at FF after the clock tree.

The global route stage took 30 min 35 s (6.0 GB)::

    Figure grt_overflow_first: 1
    Figure grt_overflow: 2
    Figure grt_wns_SS_ps: -206.4
    Figure grt_tns_SS_ps: -107106.2
    Clock balance: round 0, target 765.9 ps at SS, 24 chains changed, overflow 2
    Clock balance: round 1, target 770.6 ps at SS, 7 chains changed, overflow 2
    Clock balance: round 2, target 774.2 ps at SS, 8 chains changed, overflow 2
    Figure grt_balance_wns_SS_ps: -220.2
    Figure grt_balance_whs_SS_ps: -103.2
    Figure grt_balance_tns_SS_ps: -31468.1
    Figure grt_balance_whs_FF_ps: -112.6

With the engines now moved with the spine's leaves, each engine's registers lie within 5 ps of the spine's mean over the two corners, but +10 to +29 ps after it at SS and 20 to 29 ps before it at FF, because the engine's own tree grows more from FF to SS than the top's does. The leaves' groups lie between 763.6 and 789.7 ps at SS against the registers' mean of 777.3 ps, but for the gated group of ``clkspine_spine_0_1_1_1`` (1,607 registers), at 820.8 ps, which has no delay buffer left to remove.

An own timing session on the stage's database (global-route parasitics, the sign-off SDC) read the worst paths:

- Setup at SS: engine outputs into the dispatcher's answer registers, worst ``u_engine_3/ctl_fail_req`` to ``u_dispatch.held[6]_reg`` at -220.2 ps. The engine's output comes out at 940 ps, the net then crosses about 280 um of spine through nine repair buffers (400 ps), and the capturing leaf is about 47 ps before the spine's mean. Next come the egress stage registers (-134.2 ps) and engine data inputs from the ingress crossbar (-129.9 ps).
- Hold at FF: scan inputs of ingress buffer entries fed from neighbouring leaves (-112.6 ps, ``g_ingress[1].u_port.request_tag[1]_reg`` to ``g_ingress[2].u_port.g_entry[2].data_q[86]_reg/SI``), the cluster buffer case of run ``2026-12-26-pcd_top-egress-spread``, and ingress pin registers (-62.8 ps).
- The reset assertion bound into ``g_ingress[3].u_port.pin_credit_reg`` misses by 19.6 ps on these estimates.

The stage repairs setup on placement estimates only (EST-0104 on the global routes), so these paths are left to the routed repair on the extracted wires, which met setup in the resizer's reading on the earlier floorplan (run ``2026-12-26-pcd_top-routed-balance``).

Detailed route
--------------

The detailed route ran from this global route at 12 threads in 1 h 13 min (peak 21.0 GB), against 2 h 38 min at 10 threads for the floorplan before the relays. It left 6 markers, all on one net between two repair buffers in the centre channel (``net77304``, ``wire77305`` to ``wire77304``), shorted on M2 to M6 into the outline of ``u_engine_5`` at its north-east corner and once into VSS::

    Figure router_violations: 6
    Detailed routing: stage took 4397 s

The routed repair routes the nets of such markers again. Timing on the extracted wires before the repair (the repair stage's own reading, and the same figures from the final stage in a side folder)::

    Figure repair_before_wns_SS_ps: -221.4
    Figure repair_before_whs_SS_ps: -108.3
    Figure repair_before_wns_FF_ps: 32.9
    Figure repair_before_whs_FF_ps: -115.1
    tns_SS_ps -144601.7

As on the floorplan before, the detailed route detoured the spine's clock nets more than the global route had, so both bands came out early on the extracted wires, and the routed balance moved them by whole buffers::

    Routed balance: south band, 521 registers at 692.2 against 786.0 ps at SS, 475.1 against 559.7 ps at FF, +5 delay buffers
    Routed balance: north band, 1589 registers at 724.6 against 786.0 ps at SS, 500.0 against 559.7 ps at FF, +3 delay buffers
    Routed balance: south band now at 799.4 ps at SS
    Routed balance: north band now at 790.2 ps at SS

The engines stood 1.2 to 17.0 ps before the spine's mean over the two corners, and the four furthest from it got one delay buffer each.

Routed repair
-------------

The routed repair (10 threads) met setup to its 5 ps margin in the resizer's reading, mostly by Vt swaps, but added only 11 hold buffers, because the resizer would not lengthen a path that it had just sped up::

    [INFO RSZ-0051] Resized 1437 instances: 366 up, 0 up match, 0 down, 1071 VT
    [INFO RSZ-0049] Cloned 10 instances.
    final |  0 |  11 |  0 |  +0.0% | -52.938 | -5213.158 | g_ingress[2].u_port.pin_data_q[48]_reg/D
    [WARNING RSZ-0066] Unable to repair all hold violations.
    Figure repair_cells_changed: 1712

The worst hold misses are ingress pin registers at FF, read against the port reference register that the flow's two-corner session chooses once for both corners (sign-off chooses it at each corner).

The first try then stopped in its legalization::

    [WARNING DPL-0005] Overlap check failed (4).
     wire2723 (BUFx4f_ASAP7_75t_L) overlaps egress_relay_1_u_port_head_data_49_spine2168 (BUFx4f_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The repair had sized up egress relays, which the floorplan fixes (FIRM), and the stage locks every unchanged cell around the detailed placer, so neither cell could move. The stage now legalizes changed FIRM cells with the other changed cells and fixes them again after (5188ba8)::

    Routed repair: 219 changed cells of the floorplan's fixed ones legalized with the rest

Its second try ran the same repair in 508 s and started the full route of every signal net from the repair's global routes (80,848 nets) at 10 threads.

Full route after the repair
---------------------------

The full route of every signal net took 1 h 39 min at 10 threads (peak 18.5 GB) and ended with the same 6 markers on ``net77304`` at the same places, so the short into ``u_engine_5`` is not an accident of the first route. The net joins ``wire77305`` in the centre channel (370.98, 148.50) to ``wire77304`` above the engine in the spine (341.50, 187.38), and both ends lie outside the engine's halo. Why the router leaves it shorted in the crowded mouth of the centre channel has not been found.

The final stage's own timing on the extracted wires (both corners in one session, so the port reference register is chosen once)::

    wns_SS_ps -72.0
    tns_SS_ps -1199.9
    whs_SS_ps -41.5
    whs_FF_ps -49.8
    ths_FF_ps -4711.4

.. list-table::
   :header-rows: 1

   * - Top, scripts of 5188ba8
     - detailed route
     - after the routed repair and its full route
   * - setup at SS, WNS and TNS
     - -221.4 ps, -144.6 ns
     - -72.0 ps, -1.2 ns
   * - hold at SS and FF
     - -108.3 ps, -115.1 ps
     - -41.5 ps, -49.8 ps
   * - router markers
     - 6 (one net)
     - 6 (the same net)
   * - cells
     - 82,090
     - 82,683

The worst setup paths are now the ingress pin registers' fan-out to their buffer entries (``g_ingress[2].u_port.pin_data_q[85]_reg`` to ``g_entry[3].data_q[85]_reg``, -72.0 ps) and the egress read select to the stage registers (-57.4 ps), which the resizer had read as met before the route. The worst hold misses are port inputs into the ingress pin registers and ``egr1_ready``, read against the flow's port reference register.
