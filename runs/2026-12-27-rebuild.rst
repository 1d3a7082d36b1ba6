Both levels rebuilt again on a replaced machine, 2026-12-27
==========================================================

The machine was replaced and its build folder was empty, so ``make`` rebuilt the engine from its RTL and the top from its RTL on the new engine views, with the scripts of 4088b55. The flow differs from run ``2026-12-26-rebuild`` only in the stages after the top's routed repair: the repair's DPL-0033 fix of 5188ba8 and the new stage of Vt swaps in place on the repaired route (4a44b3c). This machine is slower than the last one: the same stages took 1.7 to 3.1 times as long.

Engine
------

``make engine-gds engine-views engine-final`` at 8 threads took 3 h 15 min from the RTL to the views (1 h 31 min in run ``2026-12-26-rebuild``), 2 h 17 min of it in detailed routing (25.0 GB peak, against 1 h 3 min and 23.2 GB). Synthesis gave the same 50,077 cells, and the top's placement on this engine's early abstract gave the last run's figures exactly, but the routed engine is not the last one: 65,682 cells against 65,746. Its detailed route ended with no marker after 6 stubborn-tile passes. The routed repair made 5 Vt swaps for setup and 1 for hold, in place.

``signoff run signoff/pcd_engine.toml -j 6`` on it, beside the top's clock tree stage, took 55 min::

    SIGNOFF PASS pcd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Engine
     - run ``2026-12-26-rebuild`` (7be9e3c)
     - this run (4088b55)
   * - setup at SS, hold at FF
     - +24.2 ps, +0.015 ps
     - +22.6 ps, +1.05 ps
   * - hold at SS and TT
     - not recorded
     - +16.0 ps, +7.9 ps
   * - cells placed, cell area
     - 65,746, 9,728.6 um2
     - 65,682, 9,721.5 um2
   * - port skew, clock slew at TT
     - 23.9 ps, 23.4 ps
     - 23.1 ps, 21.6 ps
   * - power, IR drop
     - 43.16 mW, 0.42%
     - 43.14 mW, 0.42%
   * - B0 exposure (``flow/b0_exposure.tcl``)
     - not recorded
     - 653 nets over 100 ps at SS and 82 endpoints under 5 ps at FF, against 2,627 allowed

Top to its clock tree
---------------------

Floorplan and placement (6 threads) gave setup -62.0 ps (TNS -0.197 ns) at placement, and the clock tree stage (8 threads, 43 min 30 s against 14 min) -5.7 ps of setup at SS and -28.9 and -53.9 ps of hold at SS and FF: the figures of run ``2026-12-26-rebuild`` to the tenth of a ps, on the new engine views.

The worst hold at the clock tree stage is a port input, ``egr0_ready`` into ``g_egress[0].u_port.u_stage.moved_reg/D``. A session of its own on the stage's database, with the stage's clock wire estimate (M5), read the port budgets' reference register exactly at the mean arrival at both corners (633.5 ps at SS, 435.0 ps at FF), so the reference that the two-corner sessions choose is not the cause there. The capturing registers are late: ``moved_reg`` by 4.9 ps at SS and 21.9 ps at FF, and the ingress pin register ``g_ingress[1].u_port.pin_data_q[119]_reg`` by 22.0 and 22.2 ps. An input with a minimum delay of 0 ps from the mean then needs more delay than its wire gives, and the stage's hold repair leaves those ports as they are. A south band moved 5 delay buffers later, as the routed balance did in run ``2026-12-26-rebuild``, moved the reference register chosen before the move by only 1.9 to 3.0 ps from the new mean (estimated parasitics without the clock wire setting, so as a comparison only).

The global route stage (8 threads) was running when this record was written.

Vt swaps in place
-----------------

``flow/routed_swap.tcl`` steps the cells of each failing endpoint's path to a faster Vt for setup at SS, and to a slower one for hold at FF and then SS, from the endpoint back, keeping a step only when the endpoint gains, the other check through the cell stays at or above the lower of its margin and its value before, and the output net stays under the slew target. It runs between the routed repair and the final stage at the top. It was tried on the engine's detailed route of this run with a 12 ps setup margin and a 3 ps hold margin, tighter than the engine's sign-off needs, to make it work::

    Routed swap: 3 endpoints under 12.0 ps of max slack at SS
    Routed swap: u_ctrl.chase_step[2]_reg SDFHx3_ASAP7_75t_L to SDFHx3_ASAP7_75t_SL, max slack at SS of u_chase.scaled[46]_reg/D 5.8 to 19.0 ps
    Routed swap: 29 endpoints under 3.0 ps of min slack at FF
    Figure swap_after_wns_SS_ps: 12.3
    Figure swap_after_whs_FF_ps: 2.8
    Routed swap: 30 cells swapped, stage took 85 s

Every net on a swapped cell kept its wires. The stage has not yet run on a routed top.

The B0 repair now takes its timer helpers and its path walk from the same file. Its in-place part (``IN_PLACE_ONLY=1``) on this engine made 940 slew swaps and 127 hold swaps in 21 min, which left 420 nets over its 95 ps slew target and 2 of 129 endpoints under its hold margin. The rest of the B0 stage was not run.
