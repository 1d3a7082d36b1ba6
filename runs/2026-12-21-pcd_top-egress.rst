pcd_top egress path, 2026-12-21
===============================

These runs placed the top again after the egress port buffers grew to 16 beats and the spine's chains to 37, then after two changes to the egress port, and once with the pin registers moved to the die edge. The engine abstract came from the engine placed at the same time.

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
     - pin registers in the north strip
   * - WNS at SS
     - -199.6 ps
     - -187.1 ps
     - -148.5 ps
     - -539.2 ps
   * - TNS at SS
     - -3,263.9 ps
     - -1,220.3 ps
     - -788.4 ps
     - -2,227.1 ps
   * - Worst path
     - ``egr1_ready`` to ``reserved``
     - read pointer to ``pin_data``
     - ``pin_last`` to ``egr1_last``
     - ``egr1_ready`` to ``pin_last``
   * - Utilization, engines included
     - 78.44%
     - 78.44%
     - 78.34%
     - 78.34%

With the one-hot head (commit 7020232) the worst path is the output flop ``pin_last`` to ``egr1_last``, 148.5 ps short: the timing-driven placer keeps the output flops near the spine logic that reads them, 180 um from the north pins, and the wire takes about 400 ps of the 462 ps budget. ``egr1_ready`` still misses by 37 ps.

Pin registers at the edge
-------------------------

A further run held the ingress and egress pin registers in the border strips under their pins. Inclusive regions first made the detailed placer fail::

    [ERROR DPL-0017] cannot place instance g_ingress\[0\].u_port.pin_valid_q_reg.

because the global placer had left the registers in the spine, out of the detailed placer's reach. Packing them eight rows deep under their pins after global placement then placed legally, but the top missed by 539.2 ps::

    Startpoint: egr1_ready (input port clocked by core_clk)
    Endpoint: g_egress[1].u_port.pin_last_reg
      685.79 v place61900/Y (BUFx5_ASAP7_75t_L)      (ready reaches the spine)
      803.47 v _49122_/Y (AOI21x1_ASAP7_75t_L)        (the read decision)
     1351.14 v g_egress[1].u_port.pin_last_reg/D      (back at the north strip)
     -539.23   slack (VIOLATED)

The read decision needs the buffer's count and head entry, which stay in the spine, so ``ready`` crossed the channel twice in one cycle. The move was taken out again. Both crossings of the egress port can only fit when the logic that ``ready`` drives sits beside the pins: a small output stage at the north edge, fed a cycle ahead from the 16-beat buffer in the spine, whose own read pointer ``ready`` then drives locally. That is an RTL change of ``pcd_egress_port`` and stays open.
