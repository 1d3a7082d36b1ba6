Engine rebuilt to its final database and signed off, 2026-12-25
================================================================

The engine was built by ``make engine-gds engine-views engine-final`` at 8 threads from placement on, with the RTL of run ``2026-12-24-rtl-changes`` (two-slot Chase unit), the abstract that obstructs the whole outline, and the routed repair's margin raised from 5 to 22 ps with up to 300 Vt swaps. Its stages ran the scripts of ff4dbf4 with that change, which 89cc29e holds; the clock tree edits of 89cc29e came after its clock tree stage and leave the engine's own calls as they were. Placement repeated the placement of run ``2026-12-25-pcd_engine-rebuild`` to the byte size, so the rebuild did not change the engine's floorplan or placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - placement
     - 56,723 cells, 50.47% of the core, WNS +18.3 ps
     - 2 min 42 s, 0.9 GB
   * - clock tree
     - setup 0.0 ps at SS, hold +9.9 ps at FF
     - 6 min 44 s, 1.6 GB
   * - global route and repairs
     - no overflow, setup +0.5 ps at SS, hold +9.6 ps at FF
     - 3 min 51 s, 2.3 GB
   * - detailed route
     - 0 violations
     - 1 h 9 min, 24.3 GB
   * - repair on the extracted routes
     - 7 Vt swaps in place, wires kept
     - 1 min 5 s
   * - final
     - 64,567 cells, 9,640.6 um2, hold buffers 3.69% of cell area
     - 1 min 35 s

The routed repair read::

    Figure repair_before_wns_SS_ps: 16.3
    Figure repair_before_whs_FF_ps: -1.7
    Routed repair: u_ctrl.state[3]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, max slack at SS 16.3 to 20.5 ps
    Routed repair: _44112_ INVx6_ASAP7_75t_R to INVx6_ASAP7_75t_L, max slack at SS 21.6 to 22.4 ps
    Routed repair: u_chase.eval_bits[115]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, min slack at FF -0.5 to 0.3 ps

Picture
-------

.. image:: 2026-12-25-pcd_engine-final.png

``make pictures`` draws the final engine without fill: the four macros at the west and east edges, the units' cells by their names (Chase unit blue, column accumulators green, plane memory orange, pass control purple, input cyan, configuration brown, egress pink, row decoder olive), the clock tree's cells red and the rest grey. The pins are on the south face, where the input, configuration and egress units sit.

Sign-off
--------

``signoff run signoff/pcd_engine.toml -j 6`` on the final database took 27 min::

    FAIL  electrical   12 of 13 items passed, 569 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    SIGNOFF FAIL pcd_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passes: slack (36 of 36), setup +22.4 ps at SS and hold +0.3 ps at FF, IR drop 0.43% against the engine's 1.0%, port skew 23.3 ps, clock slew 27.7 ps at TT, power 43.09 mW, DRC, LVS, equivalence, the RTL match, the bench, coverage and the mutants.

.. list-table::
   :header-rows: 1

   * - Engine
     - ``2026-12-24-pcd_engine-repair``
     - This run
   * - setup at SS, hold at FF
     - +21.0 ps, +4.0 ps
     - +22.4 ps, +0.3 ps
   * - cells, cell area
     - 65,516, 9,772.1 um2
     - 64,567, 9,640.6 um2
   * - B0 exposure (nets over 100 ps, endpoints under 5 ps at FF)
     - 767, 5 of 2,620 allowed
     - 671, 11 of 2,582 allowed
   * - clock spread on mean arrivals, SS and FF
     - 
     - 50.0 ps, 40.9 ps
   * - clock slew at TT (clock report)
     - 
     - 40.4 ps at an SRAM clock pin

Cause of the miss
-----------------

The engine does not buffer its ports. Every input had a buffer only because hold repair put one there, since the spine drives the engine's pins 30 ps after the clock at the earliest. In this build ``rst_n`` had enough hold slack and went straight to ``reset_n_reg/D``.

A trial of the routed repair stage buffered every input port that meets logic directly (``port_buffer_rst_n``, a ``BUFx4``) and left the detailed route of the changed nets to ``flow/eco_route.sh``, which unroutes the net of a pin that the router cannot reach and starts again. On this database the router stopped on an untouched pin in each of three tries, each about 25 minutes into its first pass over the whole engine, and the fourth try was stopped by hand::

    ECO route: try 1 stopped on u_pass.u_queue.g_entry\[3\].g_half\[1\].value\[77\]_reg/SI
    ECO route: try 2 stopped on u_columns.frozen\[1\]\[451\]_reg/D
    ECO route: try 3 stopped on u_columns.frozen\[1\]\[448\]_reg/D

The port buffer step was taken out of the stage again, so that ``make`` still builds this engine. The stage keeps the split into a repair session and ``flow/eco_route.sh`` for a repair that adds cells, which B0 uses too. The engine of record is the database before the trial, with ``rst_n`` unbuffered, and the miss stands in ``signoff/pending``. A buffer at each port in the engine's floorplan, made before placement, needs no router on a routed database, but the whole engine must then be built again, which did not fit beside the top's routing in this session.
