pcd_engine clock tree, 2026-12-21
=================================

This run took the current engine (8 Chase positions, macro stacks with a 1.92 um gap, placed by ``make engine-place``) through ``make engine-cts``. The four SRAM clock pins are held off the register tree, which has 1,662 sinks at its root, and hung back on an earlier branch.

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

Not run: routing of this database, and the clock report script.
