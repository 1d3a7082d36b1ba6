pcd_engine clock tree and global routing, 2026-12-21
====================================================

This run took the current engine (8 Chase positions, macro stacks with a 1.92 um gap, placed by ``make engine-place``) through ``make engine-cts`` and the global routing of ``make engine-route``. The four SRAM clock pins are held off the register tree, which has 1,662 sinks at its root, and hung back on an earlier branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - WNS
     - -22.5 ps
     - +136.6 ps
   * - TNS
     - -160.6 ps
     - 0
   * - Worst hold slack
     - +21.3 ps
     - +9.7 ps

Hold repair found 3,040 endpoints short and inserted 4,901 buffers. Run time was 10 min 45 s at 8 threads and 1.6 GB.

Engine inputs
-------------

Every failing setup path runs from an engine input through a string of hold buffers::

    Startpoint: in_data[38] (input port clocked by core_clk)
    Endpoint: u_in.pin_data[38]_reg
     600.00  918.50 v input external delay
      34.68  956.51 v hold19811/Y (BUFx2_ASAP7_75t_R)
      ...    (seven hold buffers)
     1171.15   data arrival time
      -22.55   slack (VIOLATED)

The engine SDC gives its inputs a minimum delay of 0 from the mean clock arrival, while the pin flops sit on a leaf that the tree reaches early, so hold repair pads every input and setup then loses the same time. In the block the inputs come from spine flops, whose clock-to-output at the fast corner is well above zero, so the next run gives the engine's inputs a minimum delay from that figure (and the engine's own sign-off limits the same bound), and checks the boundary in flat timing at the top.

Global routing
--------------

Global routing found no overflow on any layer, with M2 at 48.6% and M3 at 44.4% of their capacity and 630.5 mm of wire. Repair after it added 515 hold buffers and resized 55 cells (47 of them by Vt)::

    Figure grt_wns_SS_ps: -0.7
    Figure grt_whs_SS_ps: 20.9
    Figure grt_wns_FF_ps: 144.3
    Figure grt_whs_FF_ps: 9.2

Detailed routing started after this and was stopped during its pin access step, after 5 minutes, to free the cores for other runs. No router violation count, routed timing, GDS or B0 exposure exists for this database.
