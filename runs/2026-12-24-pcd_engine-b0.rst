Engine B0 ECO on the routed A0 database, 2026-12-24
===================================================

B0 is the engine of A0 with the hold uncertainty raised from 5 to 10 ps and the maximum transition lowered from 150 to 100 ps. Every other target is A0's. The ECO starts from the routed A0 engine of run ``2026-12-24-pcd_engine-repair`` (65,516 cells, 65,520 instances without fill and taps), so at most 2,620 instances may be added, resized or moved.

Cause
-----

Timed with the B0 constraints (``constraints/pcd_engine_b0.sdc``, the A0 constraints with ``set_clock_uncertainty -hold 10`` and ``set_max_transition 100``) on A0's extracted wires, the engine misses both new limits:

.. list-table::
   :header-rows: 1

   * - A0 engine under B0 constraints
     - Value
   * - nets over 100 ps at SS
     - 767 (5,597 pins, worst 144.5 ps at ``_58987_/B``)
   * - nets over 95 ps at SS (the repair's target)
     - 1,342
   * - hold at FF
     - -1.0 ps, 5 endpoints under 0 and 14 under 1 ps
   * - setup at SS
     - +21.0 ps

The slow nets are mostly driven by scan flops (``SDFHx1`` 175, ``SDFHx2`` 112), buffers of the placement and scan enable trees, and small gates. The thin hold endpoints are scan inputs (``SI``) of the shift paths.

Fix
---

``make engine-b0`` (``eco/b0.mk``) runs ``eco/b0_repair.tcl`` on ``6_final.odb`` and ``6_final.spef`` of A0:

1. Each driver of a net over 95 ps is swapped to the next faster Vt while its net improves, its input nets stay under the target and the hold slack through it keeps 1 ps. A swap keeps the cell's layout and wires, so the swaps are made before the incremental global route starts.
2. The cells of hold paths under 1 ps are slowed by one Vt step, from the endpoint back, where setup through the cell keeps 5 ps. Clock tree cells are left alone.
3. Inside an incremental global route, the drivers still over the target get more drive, and what is left gets a ``BUFx4`` halfway between the driver and its farther loads. Endpoints still under 1 ps would get a hold buffer at the pin.
4. The resized and new cells are legalized with every other cell locked, the wires of their nets are removed, and the incremental global route ends. ``eco/b0_droute.sh`` then routes in detail, and on a DRT-1231 stop removes the wires of the named pin's net and starts again.
5. ``flow/finish.tcl``, ``flow/stream_gds.py`` and ``flow/abstract.tcl`` (one session a corner) write the B0 database, netlist, SPEF, GDS and views into ``build/pcd_engine_b0``, at 4 threads through ``eco/with_threads.tcl``. ``eco/b0_changes.tcl`` counts added, resized, moved and removed cells against A0 with ``countable_instances`` of ``flow/b0_counts.tcl`` and fails above 4%.

The repair up to the global route took 21 min at 4 threads::

    Figure b0_slew_vt_swaps: 991
    Figure b0_slew_left_after_swaps: 541
    Figure b0_hold_vt_swaps: 14
    Figure b0_slew_resized: 444
    Figure b0_slew_buffers: 100
    Figure b0_hold_buffers: 1
    Figure b0_nets_rerouted: 1580
    Figure b0_nets_without_wires: 1771
    Figure b0_cells_changed: 1399

.. list-table::
   :header-rows: 1

   * - Engine, B0 constraints
     - A0 (extracted)
     - After the swaps (extracted A0 wires)
     - After the global route (new nets unestimated)
   * - setup at SS
     - +21.0 ps
     - +21.1 ps
     - +19.1 ps
   * - hold at SS
     - +14.9 ps
     - +14.2 ps
     - +14.2 ps
   * - hold at FF
     - -1.0 ps
     - +1.3 ps
     - +1.3 ps
   * - nets over 95 ps at SS
     - 1,342
     - 541
     - 26
   * - cells changed (2,620 allowed)
     - 0
     - 1,005
     - 1,399

The hold misses were all mended by slowing the launching scan flop from L to R (for example ``u_in.g_entry[0].value[35]_reg``, hold at ``u_in.pin_data[47]_reg/SI`` from -1.0 to +6.3 ps). No clock tree cell was changed.

What failed
-----------

The detailed route did not run to its end. The first try passed pin access without a DRT-1231 stop (8 min 20 s), and was stopped at 16.3 GB while it read the 400,000 guides, because the run was held under 16 GB; the A0 route of this engine peaked at 24.8 GB. The B0 database of the full repair therefore has no detailed route, GDS or views yet.

The first three repair runs stopped on faults of the script, each mended: a stale timing path after a swap (signal 11 in ``sta::Path::vertex``), bracketed names that the database keeps escaped, and nets of swapped cells whose wires the incremental global route removed while it relieved congestion.

In-place B0 database
--------------------

So that the later stages and the sign-off configuration could be tried, the repair was run again with ``IN_PLACE_ONLY=1``, which writes the database after the Vt swaps with their wires kept (10 min 14 s), and the final stage, GDS and change count were made from it by ``make -o build/pcd_engine_b0/5_3_eco.odb``. This database is what ``build/pcd_engine_b0`` now holds. It changes 1,005 cells, all by Vt (0 added, 0 moved, 0 removed, against 2,620 allowed), keeps 65,516 cells, the cell area of 9,772.1 um2 and 4.00% of hold buffers, and its final stage gives setup +21.1 ps at SS and hold +1.3 ps at FF in the func mode. It still has 541 nets over the 95 ps target, so it is not B0.

``signoff run signoff/pcd_engine_b0.toml -j 4 --out build/s-b0 --only timing,equiv,frozen`` on it took 8 min. Equivalence proves the B0 netlist equal to A0's ``6_final.v``, scan included, and ``[frozen]`` against A0's ``6_final.odb`` gives ``cells_resized`` 1,005 and nothing added, moved, removed or rerouted, as ``eco/b0_changes.tcl`` does. The ``sdc`` check accepts the configuration's ``core_clk`` entry with 10 ps of hold uncertainty. Slack agrees with the flow::

    PASS  equiv        6 of 6 items passed, 58 s
    PASS  frozen       6 of 6 items passed, 124 s
    FAIL  electrical   7 of 13 items passed, 259 s
            fail slew/func/SS: 2109 pins over; worst _55503_/B 0.1359 ns (at most 0.1), _55505_/A2 0.1359 ns (at most 0.1)
            fail slew/func/FF: 92 pins over; worst _73099_/A1 0.1182 ns (at most 0.1), _73009_/A1 0.1181 ns (at most 0.1)
    PASS  slack        36 of 36 items passed, 260 s
    PASS  sdc          22 of 22 items passed, 456 s
    figures: period_ns=0.8888 setup_slack_ns=0.021143 hold_slack_ns=0.001276 timed_endpoints=51175 exceptions=2 excepted_endpoints=27
    SIGNOFF FAIL pcd_engine_b0 (not signed off): 9 passed; failed: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The swaps take the pins over 100 ps at SS from 5,597 to 2,109. The rest needs the resized drivers and buffers of the full repair, and so the detailed route.

The change count was seen to fail on a bad input: ``B0_ODB=build/pcd_engine/3_place.odb`` against A0 gives 11,962 changed cells over 2,620 and exits 1.

Not run: the detailed route under 16 GB, the B0 views, ``flow/b0_exposure.tcl`` on the B0 database, and the ``signoff`` groups other than timing, equivalence and frozen. The top has no B0 run yet.
