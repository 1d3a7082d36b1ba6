pcd_engine back end, 2026-12-21
===============================

This run took a copy of the engine placed with 16 Chase positions (63,267 cells, 12,661 flops, core about 176 um) through the clock tree and global routing with ``flow/cts.tcl`` and ``flow/route.tcl``. Detailed routing was stopped during its second pass, because the engine had moved to 8 Chase positions and the run no longer matched the design. The scripts were first taken through GDS on a small stand-in engine of 6,700 cells.

Clock tree
----------

The SRAM clock pins are taken off the tree before it is built and hung back on an earlier branch of the register tree, aiming at a 40 ps lead at the fast corner. The tree uses SLVT buffers with the clock wire estimated on M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean insertion delay
     - 333 ps
     - 205 ps
   * - SRAM clock lead
     -
     - 44 to 48 ps
   * - Worst SRAM input hold slack
     -
     - +30.1 ps
   * - WNS after the tree
     - +0.5 ps
     - +140.4 ps
   * - Worst hold slack after repair
     - +12.5 ps
     - +9.8 ps

Hold repair added 6,606 buffers (482 um2, about 5% of the cell area). Of these, 3,079 sit on scan inputs: stitching by location joins flops on different clock leaves, so the shift paths need hold buffers. None sits on an SRAM input.

Routing
-------

Global routing found no overflow, with M2 at 52% of its derated capacity and 714 mm of wire. Repair after global routing added 710 buffers, fixed 61 setup endpoints and added 680 hold buffers::

    SS: WNS -2.5 ps, TNS -7.4 ps, worst hold +19.9 ps
    FF: WNS +134.8 ps, worst hold +10.0 ps

The first pass of detailed routing ended with 21,361 violations after 41 minutes and about 27 GB of memory.

On the stand-in engine the routed database kept 2 M4 spacing markers, where the upper SRAM's ``rdata[0]`` pin lies against the obstruction of the SRAM below it. No routing pass can remove them, so the stacked macros need a gap.

Open
----

* Route the 8-position engine, with a gap between the stacked macros.
* Stitch the chains by clock leaf to cut the hold buffers on shift paths.
* Nothing after global routing was judged on the real engine: no DRC count, routed timing, GDS, B0 exposure or routed views.
