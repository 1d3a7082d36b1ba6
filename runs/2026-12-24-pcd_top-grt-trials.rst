Top global-route trials on slew margin and a second repair, 2026-12-24
=====================================================================

The routing stage of the top repairs on placement estimates, because its first global route leaves overflow (861 in run ``2026-12-24-pcd_top-rebuild``), and the repaired nets are then rerouted together. Two changes to that stage were tried by hand on the clock tree database of that run, each as a copy of ``flow/route.tcl`` outside ``make``:

- A. a second round of ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` on global-route estimates, inside an incremental route, once the first round has left no overflow (8 threads).
- B. the same, with a slew margin of 35% in both rounds in place of 20%, so that nets would stay under B0's 100 ps limit (6 threads).

Both repeated the first route exactly (861 overflows after 15 iterations). The first round's figures on the global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slew violations found, buffers added
     - WNS SS (ps)
     - WNS FF (ps)
     - Overflow
   * - A, slew margin 20%
     - 509, 778 buffers in 482 nets
     - -159.5
     - +77.3
     - 0
   * - B, slew margin 35%
     - 2,168, 3,519 buffers in 1,947 nets
     - -220.5
     - +75.5
     - 0

A equals the routing stage of the rebuilt top, as expected. The higher margin of B costs 61 ps of setup at SS, because the repair on placement estimates buffers long nets that the router then detours around the engines, so B0's slew exposure cannot be bought at the top by the margin alone before the routes are known.

Neither trial finished its second round. ``repair_design`` on global-route estimates inside the incremental route printed no progress row beyond its first in about 43 minutes (83,841 and 86,596 nets to check), with one thread busy, and both runs were stopped. This agrees with the routing stage's note from run ``2026-12-23-pcd_top-signoff``, where a repair on global-route estimates ran 1 h 48 min. A second round of this form is therefore not usable at the top. What was not tried: the same repair outside an incremental route (each net's estimate then comes from the first route, and the changed nets are rerouted once at the end), and repairing only the nets that the global route detoured.

No layout picture is kept for these trials: neither wrote a database, and the placement is that of run ``2026-12-24-pcd_top-rebuild``, whose picture stands in its record.
