pcd_top placement density and channel blockages, 2026-12-22
===========================================================

These trials judged the top's placement by one pass of global routing (``global_route -congestion_iterations 1 -allow_congestion``, M2 to M7 with the adjustments of ``flow/route.tcl``) and by the placement stage's own timing figures. Each placed the top netlist of this build (``make top-synth`` at commit 71a47fb's RTL) with the routed engine's LEF and SS Liberty of the engine rebuilt on this machine, at 4 threads. The trial scripts ran outside ``make``, so that the settings could differ side by side. The overflow is binned in 50 um squares below, x across and y up, with the bottom engine row at y 10 to 186, the spine at 186 to 250 and the top row at 250 to 426.

Cause
-----

Placed at a target density of 0.60 and with no blockages, the top had a third of the spine's registers in the six channels between engines (4,249 registers in the top row's channels and 2,114 in the bottom row's), and 7,414 of the 10,275 overflows of one routing pass lay in gcells over the engines, where the engine's obstructions leave no horizontal layer below M7. The nets were the entry clocks of the port buffers, the scan enable tree and the placement's repair buffers between cells in different channels. That trial ran on the earlier machine in the previous build of commit 71a47fb and its record was lost with that machine, so only its totals are given here.

Trials
------

``flow/floorplan_top.tcl`` gained placement blockages over the six channels, soft or hard, set by ``TOP_CHANNEL_BLOCKAGE``. Soft blockages emptied the channels (20 registers left in them), but the placer then packed the crossbars into the middle of the spine, and the overflow moved there::

    total 11700
    y\x     0    50   100   150   200   250   300   350   400   450   500 ...
     200     0     0     0     4    57    72  1470   886     5     0    10
     150     0     0     0    16    86   300  1793  1147    82   560    62

The spine is about a quarter full by cell area, so the target density, not the space, set how tightly the crossbars were packed. At 0.40 without blockages the placer spread the spine along its length, the overflow fell to 4,644 and the placement's setup figure to -0.8 ps::

    total 4644
    y\x     0    50   100   150   200   250   300   350   400   450   500 ...
     200     0     0     0     0    29    58   310   144     1     0     2
     150     0     0     0     6    39   292   550   174     0   248    65
     100     0     0     0     0     0   352     0     0     0   352    88

Soft blockages at 0.40 gave 25,468 overflows, 13,247 of them in the 50 um band along the north edge, where the egress logic that had stood in the top row's channels was pushed.

.. list-table:: One pass of global routing on the placement
   :header-rows: 1

   * - Trial
     - Overflow
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - density 0.60, no blockages (earlier machine)
     - 10,275
     - -23.3
     - -63.6
     - 79.08%
   * - density 0.60, soft blockages (``make top-place``)
     - 11,680
     - -76.9
     - -6,266
     - 79.14%
   * - density 0.40, soft blockages
     - 25,468
     - -59.8
     - -248.5
     - 79.17%
   * - density 0.40, no blockages (kept)
     - 4,644
     - -0.8
     - -1.3
     - 79.07%

.. image:: 2026-12-22-pcd_top-density.png

The picture is the kept trial's placement (``flow/image.py`` on its DEF). The spine's cells fill its middle between x 200 and 550 and leave its two ends nearly empty, and the channels still hold 3,656 registers and 6,071 other cells (counted by region on the trial's database), against 6,363 registers and 7,953 other cells at 0.60. The channels are therefore only partly emptied, and that placement is the likely source of the overflow left over the engines.

Outcome and what is unchecked
-----------------------------

``TOP_PLACE_DENSITY`` is now 0.40 and ``TOP_CHANNEL_BLOCKAGE`` none. The remaining overflow stands at the bottom engines' pin faces in the middle of the spine (x 250 to 400) and in columns over the bottom engines at x 250 and 450, which a full global route with its congestion iterations may move onto M7. The clock tree, the full global route and detailed routing have not been run on this placement. The kept setting was placed in the trial folder, not by ``make`` at 8 threads, so its figures are the trial's.

The engine was rebuilt on this machine from the same scripts. Its routed figures differ slightly from run ``2026-12-22-pcd_engine-rebuild`` (SS setup -28.6 ps on 50 endpoints against -30.9 ps on 46, 65,796 cells against 65,809), and a second placement at 8 threads gave a database that differed from the first, so the engine's placement does not repeat exactly here. Its whole ``signoff`` run on this build gave SIGNOFF OPEN with the same three open items (mutants, slack, electrical), the worst scan output at 275 ps at SS.
