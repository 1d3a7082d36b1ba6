Both levels rebuilt again on a replaced machine, 2026-12-27
==========================================================

The machine was replaced and its build folder was empty, so ``make`` rebuilt the engine from its RTL and the top from its RTL on the new engine views, with the scripts of 4088b55. The flow differs from run ``2026-12-26-rebuild`` only in the stages after the top's routed repair: the repair's DPL-0033 fix of 5188ba8 and the new stage of Vt swaps in place on the repaired route (4a44b3c). This machine is slower than the last one: the same stages took 1.7 to 3.1 times as long.

Engine
------

``make engine-gds engine-views engine-final`` at 8 threads took 3 h 15 min from the RTL to the views (1 h 31 min in run ``2026-12-26-rebuild``), 2 h 17 min of it in detailed routing (25.0 GB peak, against 1 h 3 min and 23.2 GB). Synthesis gave the same 50,077 cells, and the top's placement on this engine's early abstract gave the last run's figures exactly, but the routed engine is not the last one: 65,682 cells against 65,746. Its detailed route ended with no marker after 6 stubborn-tile passes. The routed repair made 5 Vt swaps for setup and 1 for hold, in place.

.. image:: 2026-12-27-rebuild-engine.png

The picture is the routed engine of this run by unit (``make build/pcd_engine/units.png``, ``flow/clock_picture.tcl``), with the four macros at the north corners and the spine face at the bottom. The top has no new picture, because its placement is the last run's.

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

The worst hold at the clock tree stage is a port input, ``egr0_ready`` into ``g_egress[0].u_port.u_stage.moved_reg/D``. A session of its own on the stage's database, with the stage's clock wire estimate (M5), read the port budgets' reference register exactly at the mean arrival at both corners (633.5 ps at SS, 435.0 ps at FF), so the reference that the two-corner sessions choose is not the cause there. The capturing registers are late: ``moved_reg`` by 4.9 ps at SS and 21.9 ps at FF, and the ingress pin register ``g_ingress[1].u_port.pin_data_q[119]_reg`` by 22.0 and 22.2 ps. An input with a minimum delay of 0 ps from the mean then needs more delay than its wire gives. The stage's hold repair started at -84.9 ps at FF on an ingress pin register and ended at -53.9 ps on ``egr0_ready``. A south band moved 5 delay buffers later, as the routed balance did in run ``2026-12-26-rebuild``, moved the reference register chosen before the move by only 1.9 to 3.0 ps from the new mean (estimated parasitics without the clock wire setting, so as a comparison only).

Global route
------------

The global route stage (8 threads) took 56 min 21 s (30 min 35 s in run ``2026-12-26-rebuild``). On the new engine views its figures differ from the last run's::

    Figure grt_overflow_first: 3
    Figure grt_overflow: 3
    Figure grt_wns_SS_ps: -228.8
    Clock balance: round 0, target 759.2 ps at SS, 27 chains changed, overflow 3
    Clock balance: round 1, target 764.2 ps at SS, 8 chains changed, overflow 3
    Clock balance: round 2, target 768.4 ps at SS, 14 chains changed, overflow 3
    Figure grt_balance_wns_SS_ps: -191.2
    Figure grt_balance_tns_SS_ps: -31396.9
    Figure grt_balance_whs_SS_ps: -59.0
    Figure grt_balance_whs_FF_ps: -81.3

.. list-table::
   :header-rows: 1

   * - Top at global route, after the balance
     - run ``2026-12-26-rebuild``
     - this run
   * - overflow, first and final
     - 1, 2
     - 3, 3
   * - setup at SS, WNS and TNS
     - -220.2 ps, -31.5 ns
     - -191.2 ps, -31.4 ns
   * - hold at SS and FF
     - -103.2 ps, -112.6 ps
     - -59.0 ps, -81.3 ps

The detailed route was not started, because on this machine it and the routed repair's full route after it take longer than the session had left. The global route's database is the start of the next run.

Hold at the ports
-----------------

The port budgets count from the reference register's clock arrival, which is derated like any clock path, while the capturing register's clock is derated the other way, and no common path credit applies between the two. At the clock tree stage the reference reads 404.7 ps at FF for hold (early) against the capturing ``moved_reg`` at 486.0 ps (late), 81 ps apart, of which 22 ps is the register's own lateness and the rest the 5% derates on about 440 ps of insertion delay. At SS the same effect costs setup about 77 ps (678.7 ps for the reference, late, against 602.0 ps for an ingress pin register, early). An ingress input must then arrive at its pin register at least about 75 ps after the mean at FF and at most about 172 ps after it at SS, less the register's setup time, which leaves little room for hold buffers, whose delay at SS is about 2.5 times that at FF. At this stage ``ing1_data[93]`` into its pin register already had four hold buffers, setup at -4.4 ps at SS and hold at -2.3 ps. A port register clocked before the mean widens the window for its inputs, and one clocked after it narrows it.

``egr0_ready`` into ``g_egress[0].u_port.u_stage.moved_reg/D`` has +262.3 ps of setup at SS and -53.9 ps of hold at FF, but the stage's hold repair ran 10,000 iterations without moving it. The ready net also feeds the stage's clock gate enables, which miss setup by up to 1.8 ps, and a buffer at the net's driver, where the resizer puts it, would delay those too.

A delay cell in front of the pin of each hold endpoint that the resizer leaves was tried in a session on the clock tree stage's database (75ac98e, taken out again in 8acc5e8). Its first figures (hold -28.9 to -9.0 ps at SS) came from a version that never took a refused cell out, because the tool appends a number to the given name. With refused cells taken out by ``remove_buffers``, that command also removed other buffers, and with an undo by the database the cells made hold worse (-53.9 to -58.6 ps at FF) and setup worse (-4.4 to -50.0 ps at SS): the engines' input pins are hold endpoints too, and the setup check through such a pin finds no path, so cells there were kept. The idea needs the endpoint's own setup check and a test on a routed top before it goes into the flow.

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
