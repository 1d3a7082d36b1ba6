Top B0 ECO, trial on an old routed top, 2026-12-25
==================================================

B0 at the top is the A0 top with the hold uncertainty raised from 5 to 10 ps and the maximum transition lowered from 150 to 100 ps, built on the B0 engine's views. ``make top-b0`` (``eco/b0.mk``) runs the engine's ECO scripts on the routed A0 top. No B0 engine views exist yet, so this trial ran on the routed top of run ``2026-12-24-pcd_top-rebuild`` (scripts of 8be356c) with A0 engine views standing in for the B0 ones, from a build folder of links. The figures test the script only. That top is far from closed, and the detailed route, the final stage, the GDS and sign-off were not run.

Cause
-----

Timed with ``constraints/pcd_top_b0.sdc`` (the A0 top constraints with ``set_clock_uncertainty -hold 10`` and ``set_max_transition 100``) on its extracted wires, the old top misses far more than B0 may change. It has 80,743 instances without fill and taps, so at most 3,229 may be added, resized or moved.

.. list-table::
   :header-rows: 1

   * - Old A0 top under B0 constraints
     - Value
   * - setup at SS
     - -156.7 ps
   * - hold at SS and FF
     - -102.1 ps and -94.4 ps
   * - nets over 95 ps at SS (the repair's target)
     - 6,086, of them 26 clock nets and 10 nets driven straight from ``scan_in`` ports
   * - endpoints under 1 ps of hold
     - 3,856

Fix
---

The top runs ``eco/b0_repair.tcl``, ``eco/b0_droute.sh`` and ``eco/b0_changes.tcl`` as the engine does, with these additions:

1. The engine's timing comes from the B0 Liberty next to ``ENGINE_LEF``, which ``flow/corners.tcl`` reads. The top's database keeps the A0 engine's abstract, so the repair first checks that the B0 LEF has the same outline, pins and obstructions, and stops otherwise.
2. The repair makes no change beyond 4% of the A0 instances (``countable_instances`` of ``flow/b0_counts.tcl``) and lists what it leaves.
3. The 5,980 clock tree cells (drivers of clock nets) are never moved and their nets get no buffer. A wider master is taken only where it fits at the cell's origin, and a clock cell's change is judged by the slack of the paths that start or end at the registers, macros and engines below it.
4. The incremental global route runs up to M8 at zero capacity, as A0's did, and the detailed route is held to M7 again (the database otherwise keeps M8 as its top layer). Legalization uses the top's search of 300 by 200 um.
5. The final stage reads the B0 engine's views, and the GDS merges the B0 engine's layout.

The engine's repair with these scripts, on the A0 engine of run ``2026-12-24-pcd_engine-b0``, changes the same 1,399 cells with the same figures as in that run (14 min 48 s at 4 threads), so the additions leave the engine's result as it was.

Trial with the B0 targets
-------------------------

``make top-b0``'s first target, ``5_3_grt.odb``, took 53 min at 4 threads and peaked at 8.6 GB::

    Figure b0_slew_vt_swaps: 3229
    Figure b0_slew_left_after_swaps: 5326
    Figure b0_hold_vt_swaps: 0
    Figure b0_slew_resized: 0
    Figure b0_slew_buffers: 0
    Figure b0_hold_buffers: 0
    Figure b0_cells_changed: 3229
    Figure b0_cells_allowed: 3229

The allowance ran out in the first step. Of the 3,229 Vt swaps, 764 brought their net under 95 ps and 2,465 only lowered its slew, so no hold repair, resize or buffer was made. ``eco/b0_changes.tcl`` on the result gives 3,229 resized, nothing added, moved or removed, within 3,229.

.. list-table::
   :header-rows: 1

   * - Old top, B0 constraints
     - A0 (extracted)
     - After the repair (A0 wires)
   * - setup at SS
     - -156.7 ps
     - -134.5 ps
   * - hold at SS
     - -102.1 ps
     - -102.1 ps
   * - hold at FF
     - -94.4 ps
     - -94.4 ps
   * - nets over 95 ps at SS
     - 6,086
     - 5,320
   * - endpoints under 1 ps of hold
     - 3,856
     - 3,858
   * - cells changed (3,229 allowed)
     - 0
     - 3,229

Trial of the later steps
------------------------

So that the hold, resize, buffer and routing steps ran at the top too, the same target was made again in a second folder with ``B0_SLEW_TARGET=250`` and ``B0_HOLD_MARGIN=-85``, which leave 69 nets and 4 endpoints to repair (6 min 29 s, 8.6 GB)::

    Figure b0_slew_vt_swaps: 62
    Figure b0_hold_vt_swaps: 4
    Figure b0_slew_resized: 39
    Figure b0_slew_buffers: 17
    Figure b0_hold_buffers: 4
    Figure b0_nets_rerouted: 109
    Figure b0_nets_without_wires: 664
    Figure b0_cells_changed: 88

One clock tree cell was resized in place (``wire68178``, ``BUFx6f`` to ``BUFx24``, 294.6 to 265.8 ps), and every clock cell kept its place. Four other clock nets over 250 ps were left, since no wider buffer fitted or the registers below lost slack. Legalization moved 19 resized cells by at most 3.24 um, and the new buffers by at most 25.7 um. Each hold buffer (``HB1xp67``) gained about 12.5 ps (``g_egress[1].u_port.g_entry[8].data_q[4]_reg/SI`` from -87.3 to -74.8 ps). ``eco/b0_changes.tcl`` gives 21 added, 67 resized and 19 moved, 88 in all. Hold went from -102.1 to -78.9 ps at SS and from -94.4 to -81.8 ps at FF, and setup stayed at -156.7 ps. The new and rerouted nets are not estimated at this point, so these figures are approximate.

The engine master check was seen to fail on a bad input: with one pin of the stand-in LEF moved by 0.144 um, the repair stops right after reading the database::

    Error: b0_repair.tcl, 43 B0 repair: pcd_engine of .../pcd_engine_b0/pcd_engine.lef differs from the master in the A0 database

``make -n top-b0`` shows the detailed route as ``OUT_DIR=.../pcd_top_b0 THREADS=4 ROUTE_ITERATIONS=30 ROUTE_TRIES=5 ROUTE_TOP_LAYER=M7 eco/b0_droute.sh``, followed by ``flow/finish.tcl`` with the B0 constraints and engine LEF, ``flow/stream_gds.py`` with the B0 engine's LEF and GDS, the change count and the exposure.

What failed or was not run
--------------------------

- The detailed route of the top was not run, because the A0 top's route took 37.7 GB. Its memory for a few hundred nets is not known. So there is no B0 top database, netlist, SPEF or GDS, and neither ``flow/finish.tcl``, ``flow/b0_exposure.tcl`` nor ``signoff run signoff/pcd_top_b0.toml`` ran on one. The configuration was read by ``signoff validate``, and ``--only lock`` found no lock folder beside this checkout (N/A).
- The engine views were A0's. The B0 engine's Liberty will differ where the engine's B0 repair changed its port paths.
- The old top needs more than the allowance for its slew misses alone. Hold repair, at about 12.5 ps for each hold buffer, cannot mend endpoints near -100 ps, and the hold buffers are inserted without a setup check.
- Slew on the 10 nets driven straight from ``scan_in`` ports is not repaired, because the buffer step needs a driving cell.
- ``openroad`` writes a script's error to its standard output, which the make rule discards, so a failed stage shows only ``Error 1`` in make's output.
