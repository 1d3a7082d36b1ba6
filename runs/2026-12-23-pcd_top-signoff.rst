Engine rebuilt with its port registers at the mean, top routing stage, 2026-12-23
=================================================================================

Two builds ran side by side at a fixed thread count. The engine was rebuilt by ``make`` in a separate build folder at 6 threads from the scripts of 303c4ac, which add fd7ec52 (scan chain ends buffered beside their pins) and the engine's own port-skew step. The top was placed, given its clock tree and routed by ``make`` at 8 threads on the routed engine of the run before (``2026-12-23-pcd_top-route``, scripts of 39c7f9b), with its engine stages held (``make -o``), because the top's route could not wait for a new engine. The two levels of this run therefore do not share one engine database.

Engine port registers
---------------------

On the engine's tree before repair, ``in_data[75]`` missed hold at FF by 35.7 ps because its pin register was clocked 57 ps after the register that the budget counts from, and hold repair then put about 240 ps (SS) of buffers on the path, more than its setup slack once routed. Commit 303c4ac runs the top's port-skew step on the engine as well, for port registers only (``ENGINE_PORT_SKEW`` 20 ps at SS)::

    Clock tree: 458 port registers of 12102, 0 early and 14 late groups at SS
    Clock tree: port registers from -19.9 to 16.5 ps of the mean at SS
    Clock tree: port registers from -13.7 to 17.7 ps of the mean at FF

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (39c7f9b)
     - After (303c4ac)
   * - clock tree: hold buffers
     - 4,961
     - 4,690
   * - clock tree: worst input setup at SS
     - +100.0 ps
     - +120.5 ps
   * - global route: WNS, TNS at SS
     - -10.1, -38.3 ps
     - +0.1, 0 ps
   * - final: WNS, TNS at SS; hold at FF
     - -21.4, -190.5; +2.5 ps
     - -3.4, -3.4; +3.5 ps
   * - routing stage
     - 1 h 57 min, 26.9 GB (beside trials)
     - 1 h 34 min, 27.4 GB
   * - cells, area
     - 65,728, 9,783.2 um2
     - 65,669, 9,787.9 um2

Engine sign-off
---------------

``signoff run signoff/pcd_engine.toml -j 6`` on the rebuilt engine took 43 minutes and gave SIGNOFF FAIL, on the record item alone, since ``runs/signoff.csv`` still held the figures of the engine before (now updated)::

    fail setup/func/SS: -0.002429 ns (at least 0), cfg_data[4] to u_cfg.write_data[4]_reg/D; 1 of 25310 endpoints miss, by 0.002429 ns in all
    fail slew/func/SS: 4 pins over; worst scan_chain_port_7/A 0.1725 ns (at most 0.15), scan_chain_buffer_7/Y 0.1597 ns (at most 0.15)
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    fail setup_slack_ns: -0.002429, recorded as -0.030859 (within 0.0178)

The setup miss fell from 17 endpoints and -21.7 ps to one endpoint and -2.4 ps, still an input pin path. The scan outputs' slew misses fell from 14 pins (302 ps) to 4 (172.5 ps): the wire between a chain's two end buffers now carries the length that the port net carried, and ``repair_design`` did not split it. Every other item passes: equivalence, LVS 7 of 7, DRC 0, grid, IR drop 0.50%, port skew 21.2 ps, FF hold +3.5 ps, coverage, bench. The project's checks on this database pass: scan shift through 27 chains (longest 449), SLVT 4.3%, hold buffers 4.16%, utilization 53.70%, aspect 0.991, B0 exposure 783 nets over 100 ps and 2 endpoints under 5 ps against 2,626 allowed.

Top routing stage
-----------------

The top's placement (60,272 cells, WNS +36.6 ps) and clock tree (24 min 42 s; SS setup -14.5 ps, hold -51.6 ps at SS and -74.7 ps at FF, 656 hold buffers, ``RSZ-0064``) gave the same figures as in the run before. Commit 8670361 stops the first global route after 15 congestion iterations: it ended after 29 minutes with 339 overflows (M2 143, M3 20, the rest above), against 425 after 30 iterations and 1 h 45 min in the run before.

The stage then sat in ``repair_design`` for 1 h 48 min without an end. A backtrace showed why: on global-route estimates each repeater that the resizer makes reroutes its nets at once, and each of those routes counts the overflow of the whole grid::

    #1 grt::FastRouteCore::getOverflow3D()
    #4 grt::GlobalRouter::updateDirtyRoutes(bool)
    #5 est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    #7 rsz::RepairDesign::makeRepeater(...)

Commit b544c73 runs the repairs on placement estimates wherever the first route leaves overflow, and reroutes their nets together at the end; the engine, without overflow, keeps its order. The next attempt passed ``repair_design`` within two minutes and then crashed in setup repair::

    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
    7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)
    make: *** [flow/backend.mk:116: build/pcd_top/5_route.odb] Error 139

Setup repair on placement estimates now keeps every buffer (``-skip_buffer_removal``, 175dec6). With it the repairs took about 4 minutes::

    [INFO RSZ-0038] Inserted 1022 buffers in 745 nets.
    [INFO RSZ-0094] Found 61 endpoints with setup violations.
    [INFO RSZ-0046] Found 1081 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO DPL-0034] Detailed placement failed on the following 9 instances:
    [INFO DPL-0035]  wire83824
    [ERROR DPL-0036] Detailed placement failed.

The nine cells are long-wire buffers of ``repair_design`` that lie over the engines, beyond the legalizer's default search. The top's placement stage already widens that search (``TOP_PLACE_MAX_DISPLACEMENT``). Commit fcb7426 gives the routing stage's legalization the same setting. A run with it was started at the end of this run and had not reached detailed routing when this record was written.

Not run
-------

The top's detailed route, final stage, GDS, whole ``signoff`` run, flat timing (``make check-flat``) and the project's checks on the routed top. The engine's whole sign-off and checks above ran on the rebuilt engine, which the top has not yet been built with.

.. image:: 2026-12-23-pcd_top-signoff.png

The picture is the rebuilt engine after global placement (``flow/image.py`` on its placement DEF): the four plane macros in two stacks at the side away from the spine face, the datapath in the channel between them, and the ingress, egress and control logic in the band along the spine face at the bottom.
