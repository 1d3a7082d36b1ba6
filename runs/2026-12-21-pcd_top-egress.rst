pcd_top egress path, 2026-12-21
===============================

These runs placed the top again after the egress port buffers grew to 16 beats and the spine's chains to 37, and then twice more after changes to the egress port. The engine abstract came from the engine placed at the same time.

Ready through the counters
--------------------------

The first of these runs missed setup by 199.6 ps, on paths from ``egr1_ready`` to the port's counters::

    Startpoint: egr1_ready (input port clocked by core_clk)
    Endpoint: g_egress[1].u_port.reserved[2]_reg
       400.00  400.00 v input external delay
                783.42 v place64085/Y (BUFx3_ASAP7_75t_L)
               1038.38 v g_egress[1].u_port.reserved[2]_reg/D (SDFHx1_ASAP7_75t_L)
                -199.59   slack (VIOLATED)

The pin sits on the north edge and the port in the spine, so about 380 ps went to wire and buffers through the channel, and the increment logic of ``count`` and ``reserved`` took another 255 ps. The next run wrote both next states ahead of ``ready`` and let it select between them. Synthesis merged the two back into one adder, and the path still missed by 65 ps, while a new worst path appeared::

    Startpoint: g_egress[1].u_port.read_pointer[0]_reg
    Endpoint: g_egress[1].u_port.pin_data[1]_reg
         433.03 v place57682/Y (BUFx5_ASAP7_75t_L)       (five buffers in series on the pointer)
        1007.56 ^ g_egress[1].u_port.pin_data[1]_reg/D
        -187.09   slack (VIOLATED)

The binary read pointer fanned out to 256 sixteen-way multiplexers, and the placer had buffered it as a chain.

Fix
---

The head entry is now chosen by a one-hot pointer through an AND-OR, and the counts subtract the previous cycle's read from registers. ``ready`` then reaches only the output register's load, the pointer and the read flag.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16-beat buffers
     - prepared states
     - one-hot head, counts a cycle later
   * - WNS at SS
     - -199.6 ps
     - -187.1 ps
     - see below
   * - TNS at SS
     - -3,263.9 ps
     - -1,220.3 ps
     - see below
   * - Worst path
     - ``egr1_ready`` to ``reserved``
     - read pointer to ``pin_data``
     -
   * - Cells (flops)
     - 59,681 (16,437)
     -
     -
   * - Utilization, engines included
     - 78.44%
     - 78.44%
     -

The three ingress bits that show -5.7 ps are hold paths with an ideal clock, which the tree and hold repair settle.
