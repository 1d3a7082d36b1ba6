Top global route: overflow read as zero, clock leaves balanced on the routes, 2026-12-26
========================================================================================

The top's database of run ``2026-12-25-boundary-hold-reset`` (global route with the scripts of 0898245, on the engine views before the routed repair's last two Vt swaps) was taken to detailed routing, and the detailed route was stopped when its global route turned out to have overflow. The global route stage now reports the overflow that the router leaves, and balances the top's clock leaves on the routes.

Detailed route stopped
----------------------

``make -o build/pcd_top/5_1_grt.odb build/pcd_top/5_route.odb`` at 8 threads, beside the engine's B0 route at 4 threads::

    [INFO DRT-0199]   Number of violations = 51708.
    [INFO DRT-0267] cpu time = 06:50:32, elapsed time = 00:55:37, memory = 14686.69 (MB), peak = 17063.18 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 7773 violations.
        elapsed time = 01:03:58

Each of the first two iterations took about an hour, where run ``2026-12-25-pcd_top-route`` had reached its seventeenth iteration in 2 h 5 min. The route was stopped 2 h 22 min in, because the reading below showed that it had started from a global route with overflow.

Overflow that the stage printed as zero
---------------------------------------

The stage's log ends with::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Figure grt_overflow: 0

The router writes its congestion report only when overflow remains, and every incremental route writes it to the file named at the stage's first route, whatever file the call names. The stage read ``5_route_congestion_timing.rpt``, which no route writes, and printed 0. The last incremental route had written 1,313 congested gcells with a total overflow of 1,503 into ``5_route_congestion.rpt`` at 00:47, two minutes before the stage ended. Every top global route since d827ab2 was read the same way, so the "0 after repair" of runs ``2026-12-23-pcd_top-gds``, ``2026-12-24-pcd_top-rebuild``, ``2026-12-25-pcd_top-route`` and ``2026-12-25-boundary-hold-reset`` was not a measurement (only the last log is still on the machine). The engine's log has no such warning, and its first route had no overflow to begin with.

Where the 1,503 lie (a script over the report, not committed; bands in y and channels in x from the floorplan):

.. list-table::
   :header-rows: 1

   * - Place
     - Overflow
   * - over the top engines within 36 um of the north band, horizontal, gcells with no capacity
     - 489
   * - spine, horizontal (8 more vertical)
     - 456
   * - over the engines next to the spine, horizontal, gcells with no capacity
     - 211
   * - north band, both directions
     - 130
   * - channels between engines, vertical and horizontal
     - 92 and 50
   * - elsewhere
     - 67
   * - total
     - 1,503

The gcells with no capacity are over the engines, whose abstract obstructs M1 to M6 and whose M8 is held at zero capacity, so a horizontal wire there has nowhere to go. The router puts wires there because the north band (10.25 um high, with both egress stages, their repair buffers and the 518 egress pins) and the spine have no horizontal room left.

``flow/route.tcl`` now removes the report before each route, reads it after the route under the route's own name, and stops the stage when the router warns of congestion but leaves no report. The stage's figures are ``grt_overflow_first``, ``grt_overflow_design`` (engine), ``grt_overflow`` and, at the top, ``grt_balance_*``.

Clock leaves on the routes
--------------------------

Read on the global routes (a probe script, not committed), the mean clock arrivals of the top's 33 register groups at SS spread from 687.1 ps (south band) to 786.2 ps (the spine's east half), against a register mean of 741.8 ps. The clock tree stage had balanced them on placement estimates. The spine's east half comes out up to 68 ps later than estimated (``clkspine_spine_1_0_1_1_free`` 636.8 ps estimated, 704.8 ps routed), and the north band's trunk up to 15 ps earlier.

``flow/grt_balance.tcl``, sourced at the end of the top's global route stage (``TOP_GRT_BALANCE = 1``), shortens or lengthens each leaf's delay chains towards the registers' mean at SS in rounds, and routes the changed clock nets after each round. A leaf that is late without delay buffers of its own moves with its region's chain, and the other leaves of the region make up the difference. On the database above (trial session, 3 rounds, 6 min):

.. list-table::
   :header-rows: 1

   * - Global route, top
     - before
     - after the balance
   * - register groups at SS
     - 687.1 to 786.2 ps
     - 728.7 to 752.8 ps
   * - setup at SS, WNS and TNS
     - -311.1 ps, -73.1 ns
     - -250.2 ps, -30.6 ns
   * - hold at SS and FF
     - -97.1 ps, -108.9 ps
     - -57.8 ps, -73.3 ps

The picture is the balanced global route's database, drawn by ``flow/clock_picture.tcl`` and ``flow/clock_picture.py`` with the colours of run ``2026-12-25-pcd_top-route`` (engines hatched, egress ports blue, ingress ports green, egress crossbar orange, dispatcher purple, the clock structure red). The egress ports' cells fill the spine between the centre and the outer channels and run up the outer channels between the top engines to their stages at the north band.

.. image:: 2026-12-26-pcd_top-grt-balance.png

The worst path after the balance is the one before it, egress port 1's read select to its stage register in the north band (``g_egress[1].u_port.read_select[12]_reg`` to ``u_stage.pin_data[6]_reg``). On placement estimates its data path takes 752 ps, on the routes 1,027 ps. Its nets run on M2 and M3 and twice their bounding box through the spine and the channel between ``u_engine_2`` and ``u_engine_3`` (``net81606``: 51 um of bounding box, 23.4 fF routed against 10.1 fF estimated)::

    wire81606/Y   (BUFx3)   83.65 ps   23.35 fF   guides M2 24, M3 95, M4 18
    place64616/Y  (BUFx3)  117.01 ps    3.70 fF   (wire delay of the net above)
    load_slew81258/Y (BUFx4f) 143.89 ps 12.56 fF

The global route stage by ``make`` with these scripts
-----------------------------------------------------

``make -o build/pcd_engine/6_final.odb -o build/pcd_top/4_cts.odb build/pcd_top/5_1_grt.odb`` at 8 threads, with the scripts of ed6c20d on the clock tree database of run ``2026-12-25-boundary-hold-reset`` (the ``-o`` flags keep that database and the engine's, because the engine's stage checksums cover the changed ``flow/route.tcl``). It repeated the stage's earlier figures up to the balance, and took 1 h 17 min at 5.95 GB::

    Figure grt_overflow_first: 1245
    Figure grt_overflow: 1503
    Figure grt_wns_SS_ps: -311.1
    Clock balance: round 0, target 741.8 ps at SS, 25 chains changed, overflow 1485
    Clock balance: round 1, target 744.8 ps at SS, 9 chains changed, overflow 1483
    Clock balance: round 2, target 743.5 ps at SS, 5 chains changed, overflow 1483
    Figure grt_balance_wns_SS_ps: -263.5
    Figure grt_balance_tns_SS_ps: -34378.8
    Figure grt_balance_whs_SS_ps: -53.2
    Figure grt_balance_whs_FF_ps: -71.5

The register groups end between 732.7 and 753.2 ps at SS. The figures differ from the trial's by up to 13 ps, because the trial's first round started in a new session from the saved routes.

The two constraint changes of run ``2026-12-25-boundary-hold-reset`` read on this database with global-route parasitics (the probe script of that run)::

    g_egress[0].u_port.u_stage.pin_valid_reg/D (SDFHx1_ASAP7_75t_L)  869.41  839.41   30.00 (MET)
    Summary SS: worst hold at register-driven engine inputs 103.2 ps, overall setup -263.5 hold -53.2
    Summary FF: worst hold at register-driven engine inputs 38.1 ps, overall setup 104.2 hold -71.5

The reset assertion bound holds by 30.0 ps, and the top's own timing holds the engines' register-driven inputs by 38.1 ps at FF against the engine's views (12.7 ps before the balance). Flat timing across the boundary needs a routed top.

Repair on the routes
--------------------

``repair_timing`` on global-route parasitics at the top stopped with::

    [ERROR EST-0104] inconsistent parasitics state

in the route stage's own session after the balance, and in a new session on the saved database. Held to M7, it aborted in ``odb::dbDatabase::commitEco``. On the engine's global route, which has no overflow, the same call in a new session repaired 436 cells. So the top's setup is repaired only on placement estimates while its global route keeps overflow, and the balance stage does not repair.

Taller bands, trial
-------------------

``TOP_BAND`` (6d5bee5) sets the height of the south and north bands apart from the west and east margins. A first trial raised ``TOP_EDGE`` to 15 um, which widened the die to 761.130 um and its area to 339,289 um2, over the 335,000 um2 goal, and was stopped. With ``TOP_BAND=15.0`` on make's command line, in a build folder of its own with the scripts of ed6c20d and the engine's views, the die is 751.140 x 445.770 um (334,836 um2), and placement gave 61,074 cells at 77.34% and -133.7 ps of setup (TNS -16.7 ns), worst from egress port 1's ``retry_source`` in the north band to the dispatcher's retry timers, against -30.0 ps on the 10 um bands. Its first global route ended after 72 minutes with more overflow than on the 10 um bands, and the trial was then stopped:

.. list-table::
   :header-rows: 1

   * - First global route, overflow
     - 10 um bands (``make`` above)
     - 15 um bands (trial)
   * - over the top engines within 36 um of the north band, no capacity
     - 509
     - 936
   * - north band
     - 120
     - 63
   * - spine
     - 293
     - 185
   * - over the engine edges next to the spine, no capacity
     - 179
     - 110
   * - elsewhere
     - 144
     - 726
   * - total
     - 1,245
     - 2,020

The trial's placement, drawn by ``flow/image.py`` from its ``3_place.def``:

.. image:: 2026-12-26-pcd_top-grt-balance-bands.png

The taller north band holds its own wires better, but the router puts more horizontal wire over the top engines beside it, where there is no horizontal capacity, and more elsewhere, which was not broken down further. ``TOP_BAND`` stays at 10.0. A clock tree session of the stopped ``TOP_EDGE`` trial, left running in the same folder, wrote its database there before the trial's own stage replaced it, so the trial's clock tree log mixes both and is not quoted.

Not done
--------

The top was not routed in detail, has no final database, and was neither signed off nor timed flat on these views. The overflow must go before the next detailed route.
