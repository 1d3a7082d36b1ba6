pcd_engine routed, 2026-12-21
=============================

This run took the engine from synthesis to GDS and its hand-off views with ``make engine-route engine-final engine-gds engine-views`` at 8 threads, after the engine's spine inputs were given a 30 ps minimum delay (commit b263d6e). It is the first full routing of the engine.

Clock tree
----------

The minimum input delay removed the hold buffers that had padded every input pin flop and cost the input paths 22.5 ps of setup (run ``2026-12-21-pcd_engine-cts``)::

    Figure cts_wns_SS_ps: 0.1
    Figure cts_whs_SS_ps: 13.2
    Figure cts_wns_FF_ps: 147.0
    Figure cts_whs_FF_ps: 9.7
    [INFO RSZ-0046] Found 3039 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4359 hold buffers.

Most of the remaining hold buffers sit on scan inputs, because the chains are stitched by location across clock leaves. The SRAM clock pins were hung 41.0 to 49.5 ps ahead of the flops at FF.

Routing
-------

Global routing found no overflow (31.1% of the capacity used, 627.5 mm of wire), at WNS +0.6 ps (SS) and hold +21.0 ps (SS) and +9.6 ps (FF). Detailed routing took 1 h 59 min and 26.4 GB at its peak, and ended clean after its seventh pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 17,696
     - 2,324
     - 1,622
     - 30
     - 2
     - 2
     - 0
   * - Minutes
     - 29.8
     - 36.0
     - 25.3
     - 9.6
     - 0.5
     - 0.0
     - 1.4

The first pass's markers were mostly M2 end-of-line keep-outs (5,727) and rechecks (3,186). No antenna violation was found (the kit's LEF has no antenna rules).

Final database
--------------

After fill and extraction (``6_final_figures.txt``)::

    wns_SS_ps 9.1
    whs_SS_ps 14.3
    wns_FF_ps 150.1
    whs_FF_ps 1.0
    cells 65211
    hold_buffer_area_pct 3.75

Hold at FF fell from +9.6 ps at global routing to +1.0 ps on the extracted wires. The clock report (``make engine-final``) gives a mean insertion delay of 171.7 ps at FF (skew 72.1 ps) and 278.2 ps at SS (skew 108.0 ps), SRAM leads of 28.5 to 41.9 ps at FF, and a worst SRAM input hold slack of +17.9 ps at FF with no hold buffer on an SRAM input. The B0 exposure is 855 nets over 100 ps of slew at SS and 18 endpoints under 5 ps of hold slack at FF, 873 against the 2,608 instances (4%) that B0 may touch (751 nets before the final stage was run again with the renamed nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run (``2026-12-21-pcd_engine-cts``)
     - This run
   * - WNS after the tree, SS
     - -22.5 ps
     - +0.1 ps
   * - Hold buffers after the tree
     - 4,901
     - 4,359
   * - WNS at global routing, SS
     - -0.7 ps
     - +0.6 ps
   * - Router violations
     - not routed
     - 0
   * - Routed WNS, SS
     - -
     - +9.1 ps
   * - Routed hold, FF
     - -
     - +1.0 ps

The first whole sign-off run stopped at once in equivalence: the netlist had a net and a cell both named ``scan_en_tree_0_0``, which Yosys refuses. ``flow/finish.tcl`` now renames such nets, and the final stage and everything after it were run again.

Layout
------

.. image:: 2026-12-21-pcd_engine-route.png

The final engine with fill (``flow/image.py`` on ``6_final.def``): the two SRAM stacks along the west and east edges at the north, the datapath channel between them, and the band along the spine face at the south.

Open
----

* The utilization after the tree is 57.2%, over the own band of 54% +/- 3, because of the hold buffers on the shift paths (``signoff/pending``).
* The clock tree database of this run was built with ``flow/cts.tcl`` as of commit 0785df3. The later change to that script (commit 0445fd0) holds a top's hardened blocks off the tree and leaves the engine's steps as they were, so the engine was not rebuilt for it.
