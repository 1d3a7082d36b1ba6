Top built on the final engine views, clock tree to global route, 2026-12-25
=========================================================================

The top was built by ``make top-final top-gds`` at 8 threads on the final views of the engine of run ``2026-12-25-pcd_engine-final``, with the clock scripts of 553d998 (engines balanced over both corners, far leaf groups reached through repeaters, early gates padded, late gates lifted) and a 35% slew margin at global route for B0. The global route ran the scripts of 2d800c6. The engine's early views changed with its rebuilt placement, so the top was floorplanned and placed again. Placement repeated the figures of run ``2026-12-25-pcd_top-spine`` (WNS +42.0 ps, TNS 0, 60,596 cells).

Clock tree stage
----------------

The clock tree stage took 18 min and gave the same figures as the last trial of run ``2026-12-25-pcd_top-clock-corners``, whose engine views differ only inside the engine::

    Figure cts_wns_SS_ps: -9.4
    Figure cts_tns_SS_ps: -58.5
    Figure cts_whs_FF_ps: -31.7

The picture is the clock tree stage's database, drawn by ``flow/clock_picture.tcl`` and ``flow/clock_picture.py``: the engines hatched, the egress ports' cells blue, the ingress ports' green, the egress crossbar orange, the dispatcher purple, the ingress crossbar cyan, other logic grey, and the clock structure's buffers and their connections red, from the clock pin at the south centre up the centre channel to the spine and the north band.

.. image:: 2026-12-25-pcd_top-route.png

Global route restart loop
-------------------------

The first global route had not ended after 95 minutes, and the log stays empty until the session ends. A backtrace showed the router in its maze routing (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::globalRoute``). A second session at 4 threads, which writes its progress to the terminal, showed the cause::

    [INFO GRT-0102] Start extra iteration 14/15
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_egress\[0\].u_port.g_entry\[10\].entry_clk_split_9
    [INFO GRT-0102] Start extra iteration 1/15

The tree builder gives the root net of every tree it builds double spacing. The top's structure leaves it a root below every leaf and every clock gate, 1,629 nets in all, and the router drops the rule from one net after each round of 15 congestion iterations and starts the round again. This is the loop that was blamed on the structure's own rule in run ``2026-12-25-pcd_top-spine``. The clock tree stage had cleared these rules since run ``2026-12-23-pcd_top-route``, but in ``flow/cts_skew.tcl``, which the top stopped using when the spine structure replaced its tap scheme, so the loop came back with the structure. The top's global route now clears these rules first (``TOP_CLEAR_CLOCK_NDR``, ``Figure clock_rules_cleared: 1629``), and the first route ended after 30 minutes.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Top, global route
     - ``2026-12-24-pcd_top-rebuild`` (tap scheme, M7 on top)
     - M7 on top, 4 threads (trial)
     - M8 at zero capacity on top, 8 threads (``make``)
   * - first overflow, after repair
     - 861, 0
     - 1,476, 0
     - 1,507, 0
   * - setup at SS, WNS and TNS
     - -156.0 ps, -19.8 ns
     - -182.6 ps, -108.2 ns
     - -153.8 ps, -45.0 ns
   * - hold at SS and FF
     - not recorded, -57.3 ps
     - -91.9 ps, -123.3 ps
     - -42.9 ps, -61.3 ps
   * - time
     - 27 min 27 s
     - 26 min 53 s
     - 37 min 28 s, 6.0 GB

With M8 on top, the M7 resources grow from 1,970,682 to 4,497,066. The repair at global route found 2,266 slew misses against the 35% margin, inserted 3,542 buffers in 2,005 nets and resized 479 cells, and the hold repair inserted 116 hold buffers for 610 endpoints.

The worst path on the trial's database, read with global-route parasitics, shows where the tree stands once its wires follow the router rather than the clock tree stage's estimate::

    138.5  501.4 ^ clkspine_spine_1_0/Y (BUFx16f_ASAP7_75t_SL)
    ...
      2.3  799.9 ^ g_egress[1].u_port.read_select[8]_reg/CLK (SDFHx4_ASAP7_75t_L)
    ...
      0.4 1533.2 ^ g_egress[1].u_port.u_stage.pin_data[73]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -182.6   slack (VIOLATED)

The launching register on a spine leaf is clocked at 799.9 ps and the capturing egress stage register in the north band at 644.4 ps, so the path loses 155 ps to skew before its 890 ps of data path from the egress read select to the stage through 14 buffers. The spine's repeater tree drives up to 188 um of wire from each of its upper nodes, which the clock tree stage estimates at M5's resistance on a straight line, and the router's routes of these nets on M4 and M5 are longer (273 guide boxes for the 188 um of ``clkspine_spine_1_net``). The spine's leaves therefore come out later than the bands' once routed. Repeaters at 50 um did not remove the lag (run ``2026-12-25-pcd_top-clock-corners``): the spine's clock nets are detoured through the congested spine while the trunk to the north band runs up the open centre channel. The next change is to route the clock nets ahead of the signal nets and set the regions' and leaves' delay buffers on that route's parasitics, which the restart loop had prevented so far.

Setup classes at global route
-----------------------------

The 1,231 failing endpoints of the ``make`` database at SS, read with global-route parasitics, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Worst path
   * - egress crossbar gates and outstanding counts
     - 68
     - -153.8 ps
     - ``u_engine_0/egr_valid`` to ``u_egress_xbar.g_port[1].g_side[0].u_gate.u_icg_split_0/ENA``
   * - egress stage registers in the north band
     - 288
     - -126.9 ps
     - ``g_egress[0].u_port.read_select[1]_reg`` to ``u_stage.pin_data[214]_reg``
   * - egress buffer entries
     - 355
     - -115.6 ps
     - ``u_egress_xbar.g_port[0].g_side[1].valid_q_reg`` to ``g_entry[6].data_q[42]_reg``
   * - engine inputs
     - 8
     - -58.5 ps
     - ``u_ingress_xbar.g_slice[0].select[3]_reg`` to ``u_engine_0/in_data[58]``
   * - ingress pin registers
     - 511
     - -41.6 ps
     - ``ing3_data[114]`` to ``g_ingress[3].u_port.pin_data_q[114]_reg``
   * - retry timers
     - 1
     - -34.9 ps
     - ``u_engine_3/ctl_free`` to ``u_dispatch.g_timer[3].running_reg``

The egress side holds the worst three classes, where the tap scheme's worst paths had been the ingress pin registers and the retry timers. The read select of each egress port fans out over the 256 data bits of its buffer and then runs to the stage registers in the north band, and the crossbar's gate enables come from the engines' ``egr_valid`` across the spine. These need placement bounds for the egress port buffers between their crossbar slices and their stages, or a register stage in the RTL with its reason, and neither was made in this session.

Detailed route
--------------

The detailed route started from the ``make`` database at 8 threads and had not ended when the session had to stop, 2 h 5 min in. Its violations by iteration were 53,255 after the first pass, 9,369, then 986 at the tenth and 286 at the fifteenth, where they stalled (286, 351 at the seventeenth), at a peak of 18.0 GB::

    [INFO DRT-0199]   Number of violations = 286.
    Viol/Layer          M2     M3     M4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0      3      0      1
    Metal Spacing        4      0      1      2      0      0      0
    Short               38     37     38     39      0     97      0
    eolKeepOut           0      0      0     15      0     11      0

The report of the tenth iteration places 786 of its 986 markers in one 50 um square of the north band (x 550 to 600 um, y 400 to 450 um), at the egress stage beside the channel between ``u_engine_2`` and ``u_engine_3``, where the egress signals, the stage's registers and the slew repair's buffers meet; 92 more lie at the other egress stage (x 150 to 200 um). The route was stopped with the session, so there is no routed top of this build, no final database and no sign-off, and the figures of the last routed top (run ``2026-12-24-pcd_top-rebuild``) still stand in ``signoff/pending``. The egress stages need more room in the north band, or fewer repair buffers there, before the next detailed route.
