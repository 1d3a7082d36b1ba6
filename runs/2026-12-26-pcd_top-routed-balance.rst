Top's clock bands balanced on the extracted routes, routed repair, 2026-12-26
===========================================================================

The detailed route of run ``2026-12-26-pcd_top-egress-spread`` (scripts of 4f3f966) missed setup by 197.7 ps at SS, with every ingress data input among the misses (-67.0 to -85.9 ps for the four ports), and its ports' registers stood up to 111 ps from the mean clock arrival in the last sign-off that measured them. This run reads the clock leaves on the extracted wires, moves the bands, and repairs the routed top.

Cause
-----

A session on that route's final database, with sign-off's SS and FF parasitics, read each leaf's registers (late arrival at SS, mean of all registers 716.5 ps)::

    clkspine_south_0_0   free  n   45 mean  653.1      clkspine_north_0_0  gated n 288 mean 658.6
    clkspine_south_0_1   free  n  223 mean  655.3      clkspine_north_0_1  gated n 485 mean 661.7
    clkspine_south_1_0   free  n  221 mean  626.5      clkspine_north_1_0  gated n 386 mean 679.6
    clkspine_south_1_1   free  n   35 mean  635.4      clkspine_north_1_1  gated n 387 mean 672.6
    spine leaves, gated                                 705.8 to 727.3, one at 763.9 (retry timer 3's gate)

The global route stage had balanced the leaves on the router's estimates. The detailed router detoured the spine's clock nets further than the bands', so both bands came out early: the ingress pin registers in the south band lost that time from their 282 ps budget, and the egress stage registers in the north band lost it on the read path from the spine.

Fix
---

``flow/routed_balance.tcl`` (``TOP_ROUTED_BALANCE = 1``, 3a5bdb2) runs in the routed repair, inside its incremental global route, before the resizer. It moves each band's region chain by whole delay buffers (about 22 ps each at SS) towards the mean of the spine's registers, and the new buffers' nets are routed with the repair's other changes::

    Routed balance: south band, 524 registers at 641.6 ps against the spine's 723.9 ps at SS, +4 delay buffers
    Routed balance: north band, 1588 registers at 668.2 ps against the spine's 723.9 ps at SS, +3 delay buffers
    Routed balance: south band now at 727.5 ps at SS
    Routed balance: north band now at 733.9 ps at SS

The figures after the move read the new short nets without parasitics.

Routed repair
-------------

The stage ran by hand with the recipe and settings of ``flow/backend.mk`` (8 threads), on the detailed route and extraction of run ``2026-12-26-pcd_top-egress-spread``, because the floorplan script has changed since that route. The resizer's own tables, on the extracted wires and its estimates of the nets it changed::

    Figure repair_before_wns_SS_ps: -197.7
    Figure repair_before_whs_FF_ps: -102.8
    [INFO RSZ-0094] Found 1037 endpoints with setup violations.
        final |       0 |    2049 |        0 |     80 |    35 |    +0.0% |    4.992 |        0.0 |        0.0 |      1 | g_egress\[0\].u_port.u_stage.pin_data\[66\]_reg/D
    [INFO RSZ-0046] Found 1423 endpoints with hold violations.
        final |       0 |      11 |            0 |    +0.1% | -54.048 | -4635.760 | g_egress[1].u_port.u_stage.pin_valid_reg/D
    [WARNING RSZ-0066] Unable to repair all hold violations.
    Figure repair_cells_changed: 2922
    Figure repair_nets_rerouted: 5590

The worst hold path left, read again in a session on the stage's database with the route's extraction and placement estimates for the new nets, is the ready input into an egress stage at FF::

    437.7 ^ g_egress[0].u_port.g_entry[9].data_q[113]_reg/CLK   the port budgets' reference register
    484.5 v g_egress[1].u_port.u_stage.pin_valid_reg/D          through input2, _36563_, _55993_
    521.4 ^ g_egress[1].u_port.u_stage.pin_valid_reg/CLK        after 3 region, 3 leaf and 2 free-driver delay buffers
    -46.7   slack (VIOLATED)

The band is not what is late. The same move read at both corners (``flow/routed_balance.tcl`` as it now stands, in a session on the detailed route) leaves the bands within 6.3 ps of the spine's mean at each corner::

    Routed balance: south band, 524 registers at 641.6 against 724.0 ps at SS, 438.9 against 500.3 ps at FF, +4 delay buffers
    Routed balance: north band, 1588 registers at 668.2 against 724.0 ps at SS, 462.2 against 500.3 ps at FF, +3 delay buffers
    Routed balance: south band now at 727.5 ps at SS
    Routed balance: south band now at 494.0 ps at FF
    Routed balance: north band now at 733.9 ps at SS
    Routed balance: north band now at 503.3 ps at FF

The port budgets count from the one register that the constraints choose nearest the mean arrival, and a session with both corners loaded chooses it once: its register reads 437.7 ps at FF, 62.6 ps before the spine's mean there, so every input's hold at FF reads that much worse in the flow's sessions than against a register at the FF mean. Sign-off times each corner in a session of its own, which has not yet run on this repair.

Without the band move the same stage had found 1,900 setup endpoints and ended at -49.1 ps (run ``2026-12-26-pcd_top-egress-spread``). With it the resizer met setup with its 5 ps margin, by 2,049 resizes, 80 clones and 35 pin swaps, and added 1,441 hold buffers (counted in the log's list of new cells; RSZ-0032 counts only the last pass). Hold TNS fell from -25.5 ns to -4.6 ns, and the rest is on paths whose setup slack a hold buffer would spend, the worst at an egress stage's valid register, whose band the balance moved later.

Detailed route of the changes
-----------------------------

``flow/eco_route.sh`` routes the changed nets at 8 threads, and each try that stops on DRT-1231 adds the named pin's net to those unrouted before the next. The router's first pass covers the whole top however few nets changed, and three tries stopped on pins of untouched egress port buffer flops:

.. list-table::
   :header-rows: 1

   * - Try
     - Stopped after
     - Where
     - Pin
   * - 1
     - 13 min
     - first pass
     - ``g_egress[0].u_port.g_entry[12].data_q[162]_reg/SE``
   * - 2
     - 61 min, 18.3 GB
     - first pass at 90% (16,253 violations)
     - ``g_egress[1].u_port.g_entry[6].data_q[215]_reg/SE``
   * - 3
     - 1 h 46 min
     - third pass at 60% (19,817 after the first pass, 701 after the second, 504 then)
     - ``g_egress[1].u_port.g_entry[4].data_q[47]_reg/D``

The repair changed neither of the first two flops nor any cell within 0.5 um of either (read from the stage's database and its list of changed cells). Since ``pin_access`` alone on the stage's database found no pin without an access point (``#stdCellPinNoAp = 0``, 14 min 27 s), such pins cannot be found before the route.

A route of the changes costs about as much as a full route here, and the top's full detailed route met no such pin, so the fourth try was stopped and ``flow/eco_route.tcl`` now removes every signal wire when ``ROUTE_ALL`` is set (``TOP_REPAIR_ROUTE_ALL = 1``, f543836) and routes all 86,356 nets from the repair's global routes, which every net has::

    ECO route: wires of all 80739 routed signal nets removed
