pcd_top placement, 2026-12-21
=============================

The top was synthesised with ``pcd_engine`` as a black box and placed around eight copies of the engine's placed
abstract (``pcd_engine.lef`` and the slow timing model ``pcd_engine.lib`` from ``flow/abstract.tcl``). The picture is
``2026-12-21-pcd_top-place.png``.

Scan chain heads
----------------

The first run (RTL of 15:50, engine placed at 16:05) finished placement but missed setup by 1,496 ps. Every failing
path started at a scan port::

    Startpoint: scan_in[149] (input port clocked by core_clk)
    Endpoint: g_ingress[2].u_port.pin_data_q[104]_reg
         1  136.78  209.20 1416.26 1816.26 v scan_in[149] (in)
                                 -1495.62   slack (VIOLATED)

The scan pins are on the west and east edges, and the chains are stitched after ``repair_design``, so the net from
``scan_in[149]`` to the first flop of its chain crossed the die without a buffer. ``flow/place.tcl`` now runs
``repair_design`` again after stitching.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fix
   * - RTL, spine cells after synthesis (flops)
     - 15:50, 31,152 (12,185)
     - 16:37, 40,504 (16,437)
   * - Die, engine
     - 747.468 x 431.460 um, 173.232 x 173.880 um
     - 731.484 x 422.820 um, 169.236 x 169.560 um
   * - Cells after placement (without buffers)
     - 47,762 (31,126)
     - 56,707 (40,465)
   * - Utilisation, cells, taps and engines over the core
     - 78.06%
     - 78.34%
   * - WNS, TNS at the slow corner
     - -1,495.6 ps, -19,673 ps
     - -299.5 ps, -2,373.6 ps
   * - Synthesis, floorplan, placement run time
     - 1 min, 25 s, 10 min 28 s
     - 48 s, 27 s, 15 min 2 s
   * - Placement peak memory
     - 1.6 GB
     - 1.6 GB

The channels are 11.48 to 11.53 um, and the spine is 63.45 um high (1,500 tracks on M4 and M6 at 65% use). The
ingress pins fill 654 M5 tracks in the three south channel mouths, and the egress pins 656 on the north side.

Open items
----------

* The worst paths still start at ``scan_in[150]`` and ``scan_in[149]`` (-299 ps and -233 ps against the 400 ps func
  budget). The chains run in north-south strips and start far from the west edge. Chains that start near their
  ports, or a looser func budget for ``scan_in``, are still to be chosen. ``egr1_ready`` misses by 116 ps.
* This run used 24 spine chains from port 128, and its 16,435 spine flops gave 685 a chain. The settings now ask for
  37 chains from port 216, which this run did not see, so ``make top-check`` fails on the chain length.
* 573 SE pins are over the slew limit, because the spine's scan enable tree spans the die in four levels.
* The second run placed the abstract of an engine placed at 16:28 with 16 chains, and the engine has changed since.
  The top must be placed again on the current engine views.
* No cell is SLVT.
