Reset assertion bound and engine boundary on a rebuilt top, 2026-12-28
=====================================================================

The machine was replaced again, and its cache kept only the engine's synthesis, floorplan and placement. The engine was built from its placement to its views with the scripts of de41084 and signed off again, and the top was built from its RTL to its global route on those views, with two changes: the reset flops in SLVT (884e16f) and stages that go on when hold repair reaches its buffer share (0906c33). The run looked at the two items that the top must meet across its boundaries, the reset assertion bound to the port registers and the paths into and out of the engines.

Engine
------

``make engine-final engine-views engine-gds`` at 8 threads took 1 h 25 min from the placement to the views, 1 h 3 min of it in detailed routing (24.4 GB), which ended with no marker. The stamps of its clock tree and global route stages were carried over the change of 0906c33 without running them again, because that change only catches an error that the engine's stages never raised. A restart of its clock tree stage, begun by that change and stopped at once, overwrote the stage's log. ``signoff run signoff/pcd_engine.toml -j 6`` took 25 min::

    SIGNOFF PASS pcd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Engine
     - run ``2026-12-27-rebuild`` (4088b55)
     - this run (de41084)
   * - setup at SS, hold at FF
     - +22.6 ps, +1.05 ps
     - +23.9 ps, +0.72 ps
   * - cells, cell area
     - 65,682, 9,721.5 um2
     - 65,745, 9,728.5 um2
   * - worst port skew, clock slew at TT
     - 23.1 ps, 21.6 ps
     - 23.5 ps, 24.9 ps
   * - power, IR drop
     - 43.14 mW, 0.42%
     - 43.15 mW, 0.42%

Reset assertion bound
---------------------

The path from ``rst_n`` to the D pins of the registers behind ``ingK_credit`` and ``egrJ_valid`` has one period (``constraints/pcd_top.sdc``). It passes the rst_n input buffer, the clear-to-output arc of the synchroniser, the synchroniser's net to the region's reset copy, the copy's own clear-to-output arc and the region's reset logic. At SS the kit's asynchronous flop (``DFFASRHQNx1``) took 80 ps for the first arc and 88 to 120 ps for the second in LVT. On the first placement of this run::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: g_egress[0].u_port.u_stage.pin_valid_reg
     1    1.25   30.51   79.83  210.14 ^ u_reset_sync.rst_sync_n_reg/QN (DFFASRHQNx1_ASAP7_75t_L)
                 16.59    0.52  663.85 v g_egress[0].u_stage_reset.rst_copy_n_reg/RESETN (DFFASRHQNx1_ASAP7_75t_L)
     1    2.63   47.76   88.44  752.29 ^ g_egress[0].u_stage_reset.rst_copy_n_reg/QN (DFFASRHQNx1_ASAP7_75t_L)
                                -27.44   slack (VIOLATED)

The floorplan now sets the 21 asynchronous flops (the synchroniser and the 19 copies) and the rst_n buffer to SLVT (884e16f). In a probe on the same placement the swap alone moved the six paths by 35 to 41 ps, and the placement rebuilt with it read them all met.

.. list-table::
   :header-rows: 1

   * - Worst slack of the bound at SS
     - first placement, LVT
     - same placement, SLVT
     - placement with SLVT
     - clock tree stage
     - global route
   * - ``g_egress[0]`` stage valid
     - -27.4 ps
     - +7.7 ps
     - +47.7 ps
     - +33.7 ps
     - +11.6 ps
   * - ``g_egress[1]`` stage valid
     - +29.4 ps
     - +68.8 ps
     - +53.7 ps
     - +40.4 ps
     - +17.4 ps
   * - ``g_ingress[1]`` credit
     - +294.6 ps
     - +329.8 ps
     - +96.2 ps
     - +111.0 ps
     - -22.0 ps
   * - ``g_ingress[2]`` credit
     - +142.4 ps
     - +180.6 ps
     - +88.2 ps
     - +103.3 ps
     - -5.2 ps
   * - ``g_ingress[3]`` credit
     - +68.9 ps
     - +109.5 ps
     - +61.1 ps
     - +83.1 ps
     - +31.6 ps

The clock tree and global route figures were read by a probe in a session of one corner, the first on placement estimates and the second on the stage's global routes. At the global route the bound still misses into two ingress credit registers. The worst path climbs from the synchroniser, which the placer puts in the centre channel (108 um up it on the first placement), to the port's copy in the spine, and comes back down to the credit register at the south pin through five buffers (347 ps from the copy's output to the register)::

    Endpoint: g_ingress[1].u_port.pin_credit_reg
     1    7.47   91.79   93.05  227.98 ^ u_reset_sync.rst_sync_n_reg/QN (DFFASRHQNx1_ASAP7_75t_SL)
     5   11.05   56.58   92.85  469.41 v place52494/Y (BUFx2_ASAP7_75t_L)
     2    2.25   37.29   75.61  545.02 ^ g_ingress[1].u_reset.rst_copy_n_reg/QN (DFFASRHQNx1_ASAP7_75t_SL)
     1   15.14   43.83   32.87  592.41 v _55949_/Y (AND2x4_ASAP7_75t_L)
     1    8.41   34.18   69.58  887.12 v place46831/Y (BUFx3_ASAP7_75t_L)
                                -21.97   slack (VIOLATED)

Two placements of the reset path were tried in a side folder and not kept. In the first, the synchroniser and the rst_n buffer were fixed in the south band at the rst_n pin, and each ingress port's copy at its credit pin. The credit register's reset gate stayed in the spine with the rest of the port's logic, so the path still climbed to it and came back, through the copy's own net now. Ingress ports 1 and 2 gained at placement (+159.7 and +118.4 ps), but port 3 fell to -0.3 ps, ``g_egress[0]`` to -3.0 ps and the ``ing0_credit`` output from -20.8 to -81.0 ps. In the second, the credit register, its reset gate and the inverter between the gate and the copy were fixed beside the copy at each credit pin as well, with the false path below in the SDC. It was taken through its clock tree stage and global route at 5 threads:

.. list-table::
   :header-rows: 1

   * - At SS
     - this run's top
     - second placement of the reset path
   * - reset bound, ingress credit registers (worst)
     - -22.0 ps at global route
     - +378.7 ps at global route (+402.2 ps at placement)
   * - reset bound, ``g_egress[0]`` and ``g_egress[1]``
     - +11.6 and +17.4 ps at global route
     - -16.0 and +10.4 ps at global route
   * - placement WNS
     - -20.8 ps
     - -7.1 ps
   * - global route overflow, first and final
     - 3, 3
     - 9, 31
   * - global route setup after the balance, WNS and TNS
     - -292.8 ps, -25.6 ns
     - -205.3 ps, -47.8 ns
   * - global route hold at SS and FF
     - -119.1 ps, -66.4 ps
     - -26.4 ps, -39.5 ps

The ingress paths then meet the bound with over 370 ps to spare, but the egress stage paths lost 27.6 ps with the synchroniser at the south pin, and the overflow rose, 5 of the first 5 reported at the edges of the centre channel. Keeping the ingress placement and leaving the synchroniser free is the next step.

With ``sta_preset_clear_arcs_enabled`` set, the timer also starts paths at the synchroniser's clock pin and runs them through the copies' clear arcs into every register that a copy resets, in one period. On the global route they miss by up to 108.2 ps (``u_reset_sync.rst_sync_n_reg`` to ``u_dispatch.wait_no[7]_reg``). The synchroniser's output can only rise at a clock edge, since both of its flops clear together and its first flop's D is tied high, so the falling edge that such a path needs never leaves the synchroniser on a clock edge. The top's SDC now leaves those falls out (d4afc12), with ``tests/formal/pcd_reset_sync.sby`` as the proof, which passed by k-induction and failed on a copy whose first flop loads its own inverse. On the placed top of this run the exception took the paths from the synchroniser's clock pin from 783 to the 19 recovery checks at the copies, whose worst slack stayed +316.3 ps at SS on placement estimates. ``signoff run --early`` on the top's synthesised netlist passed its exceptions, constrained and sdc checks with it.

Top to its global route
-----------------------

Synthesis took 33 s, the floorplan 25 s and placement 8 min 12 s (6 threads). The clock tree stage (8 threads) stopped at first when hold repair reached its 10% share of buffers::

    [INFO RSZ-0046] Found 9417 endpoints with hold violations.
        final |       0 |    8523 |            0 |    +0.3% | -60.790 | -15311.718 | g_egress[0].u_port.u_stage.moved_reg/D
    [ERROR RSZ-0060] Max buffer count reached.

The stage ended there without a database. Since 0906c33 it keeps the buffers and goes on, as the routed repair does. Of the 598 endpoints left under 0 ps at FF on its database, 512 are the D pins of the ingress pin registers, whose inputs need more delay than their window allows (run ``2026-12-27-rebuild``)::

    Figure cts_wns_SS_ps: 0.4
    Figure cts_whs_SS_ps: -38.5
    Figure cts_whs_FF_ps: -60.8

Run again, the clock tree stage took 17 min 18 s. The global route stage (8 threads, 29 min 28 s, 6.0 GB) left 3 overflow at its first route and 3 at the end::

    Figure grt_balance_wns_SS_ps: -292.8
    Figure grt_balance_whs_SS_ps: -119.1
    Figure grt_balance_tns_SS_ps: -25552.2
    Figure grt_balance_whs_FF_ps: -66.4

Engine boundary
---------------

The probe reported the worst path into an engine's inputs and out of its outputs at each stage, leaving out the 8-period ``rst_n`` bound:

.. list-table::
   :header-rows: 1

   * - Across the engine boundary
     - clock tree stage, SS
     - clock tree stage, FF
     - global route, SS
   * - setup into the engines
     - not read
     - not read
     - -292.8 ps, ``g_ingress[0].u_port.beat_data[107]_reg`` to ``u_engine_3/in_data[107]``
   * - hold into the engines
     - +62.7 ps
     - +15.8 ps
     - +40.3 ps
   * - setup out of the engines
     - +0.4 ps
     - +352.3 ps
     - -179.5 ps, ``u_engine_0/ctl_fail_req`` to ``u_dispatch.held[7]_reg``
   * - hold out of the engines
     - +77.1 ps
     - +9.8 ps
     - +95.0 ps

Hold across the boundary was met at both corners on placement estimates. Setup across it is the top's worst at the global route, where 708 endpoints miss: 426 are the egress read select into the stage registers, and most of the rest cross the boundary (ingress beat data and the crossbar selects into ``u_engine_3``, ``u_engine_0`` and ``u_engine_4``, configuration data into ``u_engine_3`` and ``u_engine_7``, and the engines' fail requests into the dispatcher). On the worst path the beat register of ingress port 0 drives 300 um along the spine to the east engine, and 922 ps of the path lie between the register's output and the engine's pin. Its ten buffers are small (BUFx2 to BUFx4), about half of their nets' guides lie on M2 and M3, and the first buffer takes 237 ps with the wire before it, where the placement estimates at the clock tree stage had read the path met.

Detailed route
--------------

The detailed route ran from this global route at 10 threads in 1 h 18 min (19.5 GB peak) and left 6 markers, all on one net, as both detailed routes of run ``2026-12-26-rebuild`` did at the same corner::

    violation type: Short
    	srcs: inst:u_engine_5 net:net54702
    	bbox = (368.7250, 178.9440) - (368.8120, 178.9680) on Layer M4
    Figure router_violations: 6
    Detailed routing: stage took 4719 s

.. image:: 2026-12-28-pcd_top-reset-bound.png

The picture is the top's detailed route of this run by unit (``flow/clock_picture.tcl`` and ``flow/clock_picture.py`` run by hand on ``5_route.odb``, since the make target reads the final database): egress in blue, ingress in green, egress collection in orange, dispatch in purple, the clock structure's wires in red, and the eight engines hatched. The centre channel between ``u_engine_5`` and ``u_engine_6`` carries the wires of ingress ports 1 and 2, and its mouth into the spine is where the short lies.

``net54702`` runs from a buffer that placement's repair put in the centre channel (``place54703`` at 370.98, 172.26 um) to eight ingress buffer entries of port 2 in the spine at about (321, 193) um. The router cut the north-east corner of ``u_engine_5`` (its outline ends at 369.85, 186.04 um) with a stack from M2 to M6 about 1 um inside the outline, shorted into the engine and once into VSS. In all three routes the shorted net leaves a repair buffer in the centre channel below its mouth for loads to the west in the spine. The centre channel carries the wires of ingress ports 1 and 2, where each of the other two channels carries one port. The route has not been repaired, extracted or signed off.

B0 engine
---------

``make engine-b0`` (4 threads) repaired the engine's new A0 database on its wires in 11 min 30 s::

    Figure b0_cells_changed: 1443
    Figure b0_cells_allowed: 2629
    Figure b0_swapped_nets_over_slew_target: 26
    Figure b0_swapped_hold_endpoints_under_margin: 0

Its detailed route stopped after 30 min on a pin without an access point (``u_columns.accumulator[1][181]_reg/SE``, DRT-1231), and the wrapper started it again without that net's wires. The second try was stopped after 1 h in its first pass, to give the trial placement of the reset path its memory, so there is still no B0 engine database.

Not done
--------

Sign-off and the flat timing script have not read this top, whose detailed route was neither repaired nor extracted. In the flow the reset bound is still missed by 22.0 ps at the global route, and the paths across the engine boundary miss setup by up to 292.8 ps there. The top's B0 was not worked on.
