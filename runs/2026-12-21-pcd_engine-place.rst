pcd_engine placement, 2026-12-21
================================

This run took the engine RTL of 15:50 through synthesis, floorplan and timing-driven global placement with
``make engine-place``, and a later run took the RTL of 16:38. The picture ``2026-12-21-pcd_engine-place.png`` shows the
later run.

Placer stall on scan_en
-----------------------

The first placement never left the placer's timing-driven ``repair_design``. It ran for 27 minutes before it was
stopped, with nothing in the log after the start of the Nesterov iterations. A stack taken from the running process
showed where the time went::

    sta::ReduceToPi::reducePiDfs(...)            (recursing)
    est::EstimateParasitics::estimateWireParasiticSteiner(...)
    rsz::RepairDesign::repairNet(...)
    gpl::TimingBase::executeTimingDriven(bool)

Scan replacement had put every SE pin on the ``scan_en`` port net, which then had 12,177 loads. The next largest net
was ``clk`` with 1,752. Each repair of that net estimated its Steiner tree again. A stub engine with 2,481 flops had
shown the same cost on a smaller scale (4.5 minutes for 8,000 cells).

Scan replacement now builds a two-level tree under ``scan_en`` (48 loads a buffer, 264 leaf and 6 branch buffers).
``scan_en`` is constant under case analysis, so ``repair_design`` would never buffer it. Routability-driven mode was
also turned off (``ENGINE_PLACE_ROUTABILITY = 0``) to keep the stage short. The placement then finished in under
12 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fix
   * - Global placement
     - stopped after 27 min
     - 10 min (424 iterations)
   * - Whole stage, peak memory
     - (none)
     - 11 min 40 s, 1.0 GB
   * - Cells (without buffers)
     - (none)
     - 63,267 (56,260)
   * - Utilisation, cells, taps and macros over the core
     - (none)
     - 54.22%
   * - WNS, TNS at the slow corner
     - (none)
     - +33.5 ps, 0 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time, peak memory
   * - Synthesis
     - 56,282 cells (56,264 without buffers and ties), 12,661 flops, 50 clock gates
     - 2 min 31 s, 0.44 GB
   * - Floorplan
     - core 171.072 x 171.720 um, 509 pins on the south edge at 0.288 um
     - 22 s, 0.59 GB
   * - Placement
     - 63,267 cells, 2,655 taps, 54.22% utilisation, no SLVT cell
     - 11 min 40 s, 1.0 GB

The worst setup path runs from ``u_ctrl.table_select[2]_reg`` to ``u_chase.scaled[54]_reg`` (789.6 ps of data
against 823.1 ps required). Hold shows -4.4 ps, but the clock is ideal at this stage.

Scan enable tree by location
----------------------------

The first fix grouped the SE pins by instance name, so a leaf net could span the block, and 12,711 SE pins were over
the 150 ps slew limit (median 242 ps, worst 753 ps on clock gates that were still on the port net). Scan replacement
now builds a tree of 24 loads a buffer, clock gates included, up to a single root on the port. After global
placement the loads of each level are dealt again over its buffers by location, and each buffer moves to the centre
of its loads. A ``repair_design`` after stitching buffers the new chain nets. On the RTL of 16:38 (27 chains, set in
``flow/settings.mk``) ``make ci-place`` passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 15:50, name-ordered tree
     - RTL of 16:38, tree by location
   * - Cells after synthesis (flops)
     - 56,282 (12,661)
     - 50,650 (12,098)
   * - Cells after placement (without buffers)
     - 63,267 (56,260)
     - 57,449 (50,618)
   * - Core, utilisation
     - 171.072 x 171.720 um, 54.22%
     - 167.076 x 167.400 um, 54.32%
   * - WNS, TNS at the slow corner
     - +33.5 ps, 0 ps
     - +23.5 ps, 0 ps
   * - Pins over the slew limit
     - 13,234
     - 43 (tree buffer pins and scan_out ports)
   * - Chains, longest
     - 16, 792 flops
     - 27, 449 flops
   * - Synthesis, floorplan, placement run time
     - 2 min 31 s, 22 s, 11 min 40 s
     - 1 min 59 s, 25 s, 10 min 8 s
   * - Placement peak memory
     - 1.0 GB
     - 0.96 GB

Open items
----------

* With 16 chains the engine of 15:50 held 792 flops a chain, against a limit of 500, because it has about 5,000 more
  flops than the plan expects. The settings now ask for 27 chains, which the RTL of 16:38 provides.
* No cell is SLVT yet. Synthesis maps every gate to LVT, and nothing at placement swaps Vt.
* The process exited with status 1 after it had written ``3_place.def``, ``3_place.v`` and the figures, and make
  deleted the database. ``3_place.odb`` was read back from the DEF, which keeps the halos. The cause was an edit of
  ``flow/place.tcl`` while the run was going: OpenROAD reads the script as it goes, and the shifted text gave an
  invalid command after the last write (the top run hit the same thing as ``invalid command name "e_db"``). Never
  edit a flow script while a stage that sources it is running.
* The first synthesis was scrapped because two FIFOs (``u_in.entry`` and ``u_pass.u_queue.data``) are written on one
  gated clock per entry. Yosys inferred them as memories, could not map them and stopped in ``write_verilog``.
  Synthesis now reads the RTL with ``--no-implicit-memories``.
