Top upper straps at the engines' pitch, 2026-12-26
==================================================

The partial sign-off run on the detailed route of run ``2026-12-26-pcd_top-egress-spread`` wrote its VDD figure before it was stopped: 2.05% against the top's 2.0%, the worst at the two west engines (14.3 mV), 1.83% at the east ones and 1.49% at the middle ones. All eight engines draw the same power, so the difference had to come from the grid above them.

Cause
-----

The IR check takes each engine's power at one node, at the engine's centre in x and on its VDD pin strap nearest the centre in y. PDNSim reports the node of every engine the same way (``u_engine_0,VDD,M1,97.1070,345.4270``). The drop at an engine is then set by the M7, M8 and M9 straps nearest that node. The top's straps stood at a fixed 10.8 um (M7) and 25 um (M8, M9) pitch, and the engines at 185.65 um, so every engine column met the straps at another offset.

Probe
-----

An own PDNSim probe read the placed top of this session (scripts of bd54e23), stripped its grid with ``pdngen -ripup`` and rebuilt it with other pitches and offsets, gave each engine 43.15 mW and the spine's cells none, and fed each rail at its top straps (``-source_type STRAPS``). The probe's base figure, 1.98% on VDD, is close to the sign-off run's 2.05%, which also counts the spine's own power. Worst drop at the engines' nodes (mV on VDD, top row; the bottom row reads the same within 0.2 mV):

.. list-table::
   :header-rows: 1

   * - Grid
     - ``u_engine_0``
     - ``u_engine_1``
     - ``u_engine_2``
     - ``u_engine_3``
     - worst VDD, VSS
   * - M7 10.8 um, M8 and M9 25 um (before)
     - 13.88
     - 10.30
     - 9.84
     - 12.36
     - 1.98%, 1.92%
   * - M8 and M9 at 23.206 um (8 a column), not aligned to the nodes
     - 12.63
     - 10.32
     - 6.33
     - 10.89
     - 1.82%, not run
   * - M8 and M9 at 20.628 um (9 a column), not aligned to the nodes
     - 11.72
     - 9.28
     - 5.95
     - 10.16
     - 1.68%, not run
   * - M8 and M9 at the engines' pitch, VDD over each node, M7 as before
     - 11.85
     - 9.76
     - 5.81
     - 9.91
     - 1.69%, 1.65%
   * - M7, M8 and M9 at the engines' pitch, each pair centred on the node
     - 6.81
     - 6.83
     - 6.75
     - 6.77
     - 0.98%, 1.39%
   * - M7, M8 and M9 at the engines' pitch, VDD over each node (chosen)
     - 5.83
     - 5.83
     - 5.83
     - 5.83
     - 0.83%, 1.21%

Denser straps alone helped little, and the M7 strap over the node mattered most, because the engine's current leaves its M6 pin strap through the nearest M6 to M7 vias.

Fix
---

``flow/pdn_top.tcl`` (70d3eac) finds every engine's node from its placement and its VDD pin geometry, sets each upper layer's pitch to the nearest divisor of the engines' column pitch (M7 and M9) or row pitch (M8), and offsets it so that a VDD strap lies over each node. It then checks that a VDD strap of each of the three layers covers every node, and stops the floorplan otherwise. On the old grid that check stops with ``no VDD strap on M7 over the node of u_engine_0``. On the new one::

    Power grid: M7 straps at 10.9205 um pitch, offset 7.7992 um
    Power grid: M8 straps at 20.6470 um pitch, offset 10.7950 um
    Power grid: M9 straps at 20.6276 um pitch, offset 10.3168 um
    Power grid: a VDD strap of M7, M8 and M9 over the node of each of 8 engines

The block now has 36 M9 straps of each supply instead of 30 (the integration notes give their positions). The M7 strap nearest the die's east edge lands on the margin's M6 strap ends by only 0.024 um, so pdngen reports 65 ``PDN-0110`` warnings (no via between M6 and M7 at x = 741.698 um). PDNSim found every shape of both nets connected. Placement did not change (-62.0 ps, TNS -0.197 ns at 6 threads, as before).

Sign-off
--------

``signoff run signoff/pcd_top.toml --only power,ir,routing,grid,lvs`` on the rebuilt top's detailed route before its repair (run ``2026-12-26-rebuild``, finished in a side folder) fed each supply over its 36 M9 pin shapes and read 0.89% on VDD (6.24 mV) and 1.25% on VSS, against 2.05% on VDD before, at the top's power of 390 mW. The grid check passed (7 of 7 items). The IR item failed only on its pending row, which has nothing left to excuse and is removed.

The probe left out the spine's power and read 0.83% and 1.21%, close to sign-off's figures. The drop on VSS is higher than on VDD because the VSS strap of each pair stands one width and one spacing from the node.
