Engine repair on the routed database, 2026-12-24
================================================

The engine of run ``2026-12-24-pcd_top-rebuild`` missed setup by 0.9 ps in the flow and 1.1 ps in sign-off, on the input ``cfg_data[4]`` into ``u_cfg.write_data[4]_reg``. Hold repair had put two buffers on that input for the fast corner (``HB4xp67`` at 137.4 ps and ``BUFx2`` at 65.4 ps at SS). The routing stage repairs on global-route estimates, which cannot see a miss of this size, so a stage that repairs on the extracted routes was added between detailed routing and the final stage (``flow/extract.tcl`` and ``flow/routed_repair.tcl``, engine only). The parasitics are extracted in a session of their own, because extraction drops the router's patches from the database in memory.

First attempts
--------------

The first version ran ``repair_timing`` with a 2 ps hold margin and then routed the changed nets in detail. The resizer made one change that it reports as a Vt swap, and the detailed route stopped 13 minutes in, at 25.6 GB::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 1 hold buffers
    [ERROR DRT-1231] Pin u_chase.search_row\[457\]_reg/SE does not have access point

With no hold margin the resizer made only its one change, and the router stopped again on the same pin of the same untouched scan flop. The stage's own report then showed what the change was::

    Routed repair: hold21080, HB4xp67_ASAP7_75t_R 64908 1350 to BUFx4_ASAP7_75t_SL 64908 1350

The resizer's Vt move had swapped the hold buffer for another cell of the same size, whose pins need new routes. A third version caught the router's error to unroute the named net and route again, but the error ends the session and cannot be caught.

Vt swaps
--------

The stage now swaps the cells of the worst setup path at SS to the next faster Vt (R, then L, then SL), one at a time, and keeps a swap only when the path gains and the worst hold at FF stays met. A Vt swap keeps the cell's layout, so the wires stay as routed and the detailed router does not run. Only if the swaps leave a miss does the resizer run, followed by the detailed route of the changed nets, which is the path that stopped above. The stage took 1 min 38 s after an extraction of 49 s::

    Routed repair: hold21080 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, setup -0.9 to 21.0 ps
    Routed repair: Vt swaps in place, wires kept, stage took 78 s

.. list-table::
   :header-rows: 1

   * - Engine, scripts of eeb06b3
     - Before (``2026-12-24-pcd_top-rebuild``)
     - After
   * - setup at SS, flow's final stage
     - -0.9 ps
     - +21.0 ps
   * - hold at FF, flow's final stage
     - +4.0 ps
     - +4.0 ps
   * - cells, cell area, hold buffers
     - 65,516, 9,772.1 um2, 4.00%
     - 65,516, 9,772.1 um2, 4.00%

The first build with the swap lost the wires of both nets on the swapped buffer. The stage had started the incremental global route before the swap, and the router's update of a swapped cell's nets removes their wires. The flow's own timing did not notice, because the stage read its parasitics from the SPEF extracted before the swap and the final stage's extraction gives an unrouted net no load to complain about. The whole ``signoff`` run did::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 2 of 65528 loaded nets have no or partial parasitics (unrouted or open?): cfg_data[4], net21080
    FAIL  lvs          6 of 7 items passed
            fail opens: 2 of 65547 nets open: cfg_data[4] (hold21080/A on M1 at 64.945 1.422 um does not reach port cfg_data[4]), net21080 (hold21080/Y on M1 at 65.243 1.386 um does not reach hold16248/A)

In a scratch session a swap with ``replace_cell`` or ``swapMaster`` kept the net's wire when no incremental global route was open. The swaps are now made before it starts, and the stage stops with an error if a net on a swapped cell has no wire.

.. image:: 2026-12-24-pcd_engine-repair.png
   :width: 400

The repaired engine after fill (``flow/image.py`` on its final DEF): the four macros in two stacks at the side away from the spine face, which is at the bottom here, and the cells of the central channel and the band along the spine face. The one swapped buffer does not show at this scale.

Engine sign-off
---------------

``signoff run signoff/pcd_engine.toml -j 8 --record`` on the repaired engine took 23 min::

    PASS  slack        36 of 36 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 405 s
    OPEN  mutants      1 of 2 items passed, 1391 s
    SIGNOFF OPEN pcd_engine (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +21.0 ps and hold +4.0 ps in sign-off, IR drop 0.50% and port skew 21.0 ps as before, and the ``pcd_engine:slack`` row is removed from ``signoff/pending``. The only open item is the mutant score (25 of 30, at least 85%), whose five survivors change no port for any legal input.

``make checks CHECK_LEVELS=pcd_engine`` on the repaired engine passed: scan shift through 27 chains, four-state after reset (48 edges), SLVT 4.3%, hold buffers 4.00%, longest chain 449, utilization 53.65%, aspect 0.991, IR drop 0.50%, and B0 exposure 767 nets over 100 ps and 5 endpoints under 5 ps against 2,620 allowed.

The top's database in ``build/`` was built on the engine's views before this stage. The swap changes the engine's views, so ``make`` now starts the top again from its clock tree stage, and the top's figures in the README stay those of run ``2026-12-24-pcd_top-rebuild`` until it is rebuilt.

``make top-final top-gds`` was then started on the repaired engine's views (scripts of 2e31b5d, 8 threads). The top's clock tree stage gave the same figures as before (setup -31.8 ps at SS, hold -33.5 ps at FF, no register's gating changed), and its global route left 863 overflows after the first route and none after repair, with setup -156.0 ps at SS (TNS -19.8 ns) and hold -43.2 ps at SS and -57.3 ps at FF on the global-route estimates. Its detailed route had not finished when this record was written.

Not done: the stage's detailed-route path, which a repair that adds or moves cells needs, has not completed on this database, and the DRT-1231 stop on an untouched pin is not understood. The top does not use the stage yet.
