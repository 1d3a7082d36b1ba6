Project checks
==============

Sign-off judges timing, layout, power and the benches, but it does not flush the scan chains, reset the netlist from an unknown state or measure the plan's own targets. Three short checks of the project cover these, at both levels (``pcd_engine`` and ``pcd_top``). Each prints its figures as it runs and exits non-zero when a figure is over its limit or cannot be computed.

Running the checks
------------------

Run the checks from the project root. Each target runs both levels in turn and keeps its log in ``build/checks/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Work
   * - ``make check-scan``
     - scan shift simulation of the latest database of each level
   * - ``make check-fourstate``
     - four-state reset simulation of the synthesised netlists
   * - ``make check-targets``
     - target figures of the latest database of each level
   * - ``make checks``
     - all three
   * - ``make check-flat``
     - flat timing of the top with every engine, from the outputs of the whole sign-off runs

The latest database is the first of ``6_final``, ``5_route``, ``4_cts`` and ``3_place`` that exists. You can set these variables on the command line:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Variable
     - Effect
   * - ``CHECK_LEVELS``
     - the levels to check, ``pcd_engine pcd_top`` by default
   * - ``CHECK_STAGE``
     - a stage to check instead of the latest, for example ``3_place``
   * - ``CHECK_THREADS``
     - threads for OpenROAD, 3 by default

The scripts can also be run alone. ``scripts/scan_shift_sim.py --help`` lists the options of the scan check, which accepts a ready netlist with ``--netlist``. ``scripts/fourstate_sim.sh`` takes the level and reads ``ENGINE_NETLIST`` and ``TOP_NETLIST`` when they are set. ``scripts/check_targets.tcl`` runs in OpenROAD with ``LEVEL`` and, optionally, ``ODB``.

Scan shift simulation
---------------------

The chains are stitched by location after global placement, so the check needs a placed database. It writes the netlist of the database with ``write_verilog`` and traces each chain from ``scan_in[k]`` through the SI pins of the scan flops and any buffers or inverters to ``scan_out[k]``. A chain that ends elsewhere, forks, or has a net with two drivers fails the check. The trace also counts the inversions, because SDFH has only QN and every flop inverts.

The check then shifts a pattern through every chain at once with ``scan_en`` at 1, a 5.0 ns clock and every functional input at 0. Each chain gets 64 alternating bits, a walking one and a walking zero over 64 bits each, and random bits after that, with the position and phase set by the chain's index so that crossed chains show. The pattern is 64 bits longer than the longest chain, and shifting continues until all of it has left. Each bit at ``scan_out[k]`` is compared with the bit that entered the chain its length earlier, inverted when the chain inverts. Before that, ``scan_out[k]`` must still show the unknown start state, so a chain that is shorter than its trace also fails.

The simulator is Icarus with the kit's cell models. These models use UDPs, which Verilator cannot read, and Icarus keeps the unknown state that the length check relies on. A level takes about four minutes. Every cell is mapped to its RVT model, which has the same function as the LVT and SLVT cells. Each flop is wrapped with a clock-to-output delay of 20 ps, because in a zero-delay simulation a flop behind clock buffers can otherwise take the new value of its neighbour.

At the top, the engines are hardened blocks and are replaced by a stand-in whose outputs are 0. The chains that enter an engine are counted and left to the engine's own run, and only the spine's chains are shifted. At both levels, every scan flop of the netlist must be on a complete chain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - flops in a chain
     - at most 500
   * - scan flops on no complete chain
     - none
   * - bits that differ from the pattern
     - none
   * - known bits before the chain is full
     - none

Four-state reset simulation
---------------------------

This check reads the synthesised netlists (``1_synth.v``) with the kit's cell models and the macro model in ``tb/models``. At the top, the eight engines are simulated from the engine's synthesised netlist. Every flop and macro word starts unknown. The bench holds ``rst_n`` high for two cycles, drops it between clock edges, holds it low for 8 cycles (the shortest reset that the interface allows), and raises it between edges. It then runs 48 cycles with every input idle and ``egrJ_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Checked after each rising edge
   * - ``pcd_top``
     - ``ingK_credit`` and ``egrJ_valid`` low from the first edge after ``rst_n`` falls. ``egrJ_last`` known from the same edge. Each ``ingK_credit`` gives exactly 8 pulses, the first at edge 16 or 17 (see :doc:`interface`, *Reset*).
   * - ``pcd_engine``
     - ``in_credit``, ``egr_req``, ``egr_long``, ``egr_valid``, ``egr_last``, ``ctl_fail_req``, ``ctl_close_req`` and ``ctl_free`` known and low from the first edge after ``rst_n`` rises. The bench also prints the edge at which each became known.

The synthesised netlists have no clock tree, so the flops are not wrapped here.

Target figures
--------------

``check_targets.tcl`` reads one database and prints each figure with its limit and ``PASS`` or ``FAIL``. A figure that does not apply yet is printed as ``N/A`` with the reason, and never as a pass. With ``FINAL=1`` in the environment, an ``N/A`` fails too.

.. list-table::
   :header-rows: 1
   :widths: 28 17 55

   * - Figure
     - Limit
     - Computed from
   * - SLVT share of cells
     - at most 35%
     - standard cells whose master ends in ``_SL``, over all standard cells (taps, fill and macros aside)
   * - hold buffer share
     - under 10%
     - area of the cells that hold repair inserted, over the standard cell area. ``repair_timing -hold`` names each of its buffers ``hold`` and a number, and the check takes them by that name.
   * - scan_in loads other than SI
     - none
     - every load reached from a ``scan_in`` port through buffers and inverters that is not the SI pin of a scan flop or an engine's ``scan_in``. The top's func constraints drop setup from ``scan_in``, and the check makes that exception's proof together with the scan shift simulation, which shows that every chain flop's SE follows ``scan_en``, and the kit's Liberty, which lets SI through only while SE is high.
   * - scan chain length
     - at most 500 flops
     - chains traced in the database from ``scan_in[k]`` to ``scan_out[k]``, through buffers and inverters. Top chains that enter an engine are left to the engine.
   * - engine utilisation
     - 54% +/- 3
     - cells, taps and macros over the core (engine only)
   * - engine core aspect
     - 0.9 to 1.1
     - core width over height (engine only)
   * - widest channel between engines
     - at most 12 um
     - gaps between neighbouring engines in each row (top only)
   * - IR drop
     - 1.0% engine, 2.0% top
     - ``ir_drop_pct`` in the sign-off report ``build/signoff/LEVEL/report.json``; without a report it is ``N/A`` before the final stage and fails on ``6_final``
   * - B0 nets over 100 ps slew at SS
     - 4% of instances
     - slowest edge of each net at the slow corner, with the SPEF of the routed stage
   * - B0 endpoints under 5 ps hold at FF
     - 4% of instances
     - endpoints with under 5 ps of hold slack at the fast corner

The B0 figures need a routed stage (``5_route`` or ``6_final``) and its extracted parasitics. Before routing they are ``N/A``. On ``6_final`` without a SPEF they fail, because they cannot be computed.

Flat timing
-----------

Sign-off times the top with the engine's Liberty, so it never sees a path inside an engine together with the spine logic that drives it, and it reads each engine's hold at its pins from the model. ``scripts/flat_timing.tcl`` times the whole design instead. It runs in OpenSTA, one session for each mode and corner (``func`` and ``scan_shift``, SS and FF), because with several corners loaded a generated view or latency would mix them. It reads the kit's Liberty of the corner, the engine's and the top's netlists from the whole sign-off runs (``build/signoff/pcd_engine/layout/final.v`` and ``build/signoff/pcd_top/layout/final.v``), links ``pcd_top``, and reads the top's SPEF of the corner and the engine's once for each of the eight copies with ``read_spef -path``. The top's SDC is then read with clocks propagated, so the engines' clock pins lead the spine flops by the routed tree as they do on silicon.

The check fails when a driver has no parasitics, when no path crosses an engine boundary, or when any setup or hold slack is negative, both overall and over the paths that pass an engine pin other than its clock. It also prints the worst hold through the engine inputs that a spine register drives through wire alone (``rst_n``, ``cfg_*``, ``egr_credit`` and the four ``ctl_`` answers), which the engine times from its own mean clock arrival and the top repairs for the rest of the skew, and fails when no such path is found. The worst paths are written to ``build/checks/flat/MODE_CORNER.rpt``. You can point ``TOP_SIGNOFF`` and ``ENGINE_SIGNOFF`` at other sign-off folders, and ``ENGINE_INSTANCES`` lists the copies whose SPEF is read.

Note that the port budgets count from the mean clock arrival of the registers in the session, which here includes the engines' registers, so port paths read slightly differently from the top's own sign-off. The flat figures judge the boundary paths, and the top's sign-off judges the ports.

Reset synchroniser proof
------------------------

The top's constraints leave out the paths that start at the synchroniser's clock pin and fall through a reset copy's clear, because the synchroniser's output never falls on a clock edge once the block has been reset. ``tests/formal/pcd_reset_sync.sby`` proves that by k-induction (SymbiYosys with Yices, depth 8) on ``pcd_reset_sync`` alone, starting in reset: with ``rst_n`` high before and after a rising edge of ``clk``, a high output stays high. ``make proof`` runs it into ``build/formal/reset_sync/``, and ``make ci`` runs it with the model's tests.

Seen to fail
------------

Each check was run once on a bad input, made from the databases and netlists of the time in ``build/checks/fail_once/``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Result
   * - scan shift
     - the engine netlist with the SE pin of the 100th flop of chain 3 tied low
     - the trace passed, and the simulation showed ``Chain 3 failed: 471 mismatches, 33 early bits``
   * - scan shift
     - the engine netlist with the SI pin of the 200th flop of chain 5 tied low
     - the trace stopped on chain 5 after 199 flops and left 791 flops on no complete chain, while the other 15 chains shifted cleanly
   * - scan_in loads
     - the placed engine with the A pin of one NAND2 moved onto the net of ``scan_in[3]``
     - ``FAIL  scan_in loads other than SI  1, _49414_/A``
   * - four-state
     - the engine netlist with the D pin of the ``in_credit`` flop tied to its own QN, so that reset no longer reaches it
     - ``in_credit is x`` at all 48 edges after reset, ``FAIL: pcd_engine, 48 errors``
   * - targets
     - a copy of the engine's placed database with every second LVT or RVT cell swapped to its SLVT twin
     - ``FAIL SLVT share of cells 50.0%``
   * - targets
     - a copy of the top's placed database with ``u_engine_1`` moved 2 um east
     - ``FAIL widest channel between engines 13.472 um``
   * - reset synchroniser proof
     - a copy of ``rtl/pcd_reset_sync.sv`` whose first flop loads its own inverse instead of 1
     - ``BMC failed!`` at the assertion of ``tests/formal/pcd_reset_sync_proof.sv`` and ``DONE (FAIL, rc=2)``
   * - flat timing
     - a run before the top had any sign-off output
     - ``FAIL  missing input build/signoff/pcd_top/layout/final.v`` and exit status 1. The check has not yet run on real inputs.
