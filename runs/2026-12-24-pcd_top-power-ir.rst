Top power and IR drop with the corrected limits, 2026-12-24
==========================================================

The corrected top limits (commit 6ff4d08) no longer give ``fakeram7_64x256`` a macro power at the top, where the SRAMs sit inside the hardened engines. Sign-off's power and IR groups therefore ran for the first time at the top, on the final database of run ``2026-12-24-pcd_top-rebuild`` (scripts of 8be356c) with the repaired engine's views, with ``signoff run signoff/pcd_top.toml --only power,ir -j 4``. Power passes, so its pending row is removed. IR drop fails by far::

    FAIL  power        3 of 4 items passed, 581 s
            fail pending/*: nothing fails under the pending row pcd_top:power: remove the row
            note: each pcd_engine counts with the 43.72 mW of its own run
    OPEN  ir           0 of 2 items passed, 1477 s
            fail drop/VDD: 27.893 % (at most 2), 195 mV at wire68177 (283.878, 187.11)
            fail drop/VSS: 26.65 % (at most 2), 187 mV at place54039 (253.368, 248.4)
    figures: power_mw=401.23

Cause
-----

The average drop is 1.4 mV, so the grid as a whole is sound and the misses are local. Of the 2.0 million VDD nodes in the tool's voltage file, the 4,248 that drop more than 2% all lie on one rail, at y = 187.11 um, the first row above the bottom engines' keep-out. On VSS the 4,101 such nodes all lie on the rail at y = 248.4 um, the last row below the top engines. Both stretches run between the channels, and the nodes in the channels are fine.

A count of the grid's shapes on each rail in the same database shows why. Every rail of the spine carries 418 via cuts and 139 M3 pieces of the via stacks that tie it to the M5 stripes. These two rails carry 82 and 27, and those sit in the channels. The top grid's macro grid gave the engines a 1.0 um halo, equal to the placement keep-out, so the core grid's M5 stripes stopped 0.09 um past these rails. That is too little enclosure for a via stack, and pdngen left the stacks out, so between the channels each of the two rails is fed along M1 and M2 from about 90 um away.

Fix
---

``flow/pdn_top.tcl`` gives the engines' macro grid a halo of 0.5 um, half the keep-out (commit 5549eff). The stripes then reach 0.59 um past the rails, and the first and last rows get their via stacks. The stack count on those rails in the new floorplan is in the floorplan record of this session. The IR drop itself can only be measured by sign-off on a final database, so the figure stays open in ``signoff/pending`` until the next routed top.

.. list-table::
   :header-rows: 1

   * - Top, final database of ``2026-12-24-pcd_top-rebuild``
     - Figure
   * - power, with each engine at its own run's 43.72 mW
     - 401.23 mW, pass
   * - static IR drop, VDD
     - 27.89% (at most 2.0%)
   * - static IR drop, VSS
     - 26.65% (at most 2.0%)
   * - via cuts on the rails beside the keep-outs, against every other rail
     - 82 against 418

What was not run: sign-off's other groups on this database, and any IR drop run on the new grid.
