Top with spread egress pins and a wider spine, floorplan to sign-off, 2026-12-26
==============================================================================

The top's global route on the engine views of run ``2026-12-25-boundary-hold-reset`` left 1,483 overflow (run ``2026-12-26-pcd_top-grt-balance``): about 620 in the north band and over the top engines beside it, and about 670 in the spine and over the engine edges beside it. This run removes both causes in the floorplan and takes the top through detailed routing, a timing repair on its extracted routes and sign-off.

Cause in the north band
-----------------------

All 259 pins of an egress port stood in front of one channel mouth, 10.5 um wide, and ``flow/egress_stage_place.tcl`` packed the port's 797 stage registers and clock gates into columns at half density, centred on the mouth. The stage then filled about 70 um of the 8 um high band on each side of the mouth, and every pin wire ran back along the band to the mouth, beside the beat wires that came up the channel to the registers. Taller bands made it worse, because the same registers then took fewer columns.

Each egress port's pins are now spread on M3 over 240 um of the north edge (``TOP_EGRESS_SPAN``), centred on its channel, in bit order with ``egrJ_valid``, ``egrJ_last`` and ``egrJ_ready`` in the middle, about 0.92 um apart. The stage placement puts each register at the free place nearest its own pin, so that the pin and skid registers of a bit stand under its pin, and the control registers and clock gates under ``egrJ_ready``::

    Pins: 524 ingress, one channel a port, and 518 egress over 240.0 um a port
    Egress stages: 1594 cells fixed in 30 rows above y = 434.09 um, at most 0.04 um from their pins

Cause in the spine
------------------

With the north band relieved (trial A below), the first global route still left 331 overflows along the spine and 130 over the bottom-row engines and channels beside it. The spine is sized from its horizontal wiring, 1,500 tracks on M4 and M6 at a fill of 0.65, which gave 63.45 um. At a fill of 0.58 it is 71.01 um, and the die 751.14 x 443.34 um (333,010 um2, against the goal of at most 335,000 um2).

Trials
------

Both were built by ``make`` at 7 threads on the engine views of run ``2026-12-25-boundary-hold-reset``, side by side, A in ``build/`` and B in a build folder of its own with ``TOP_SPINE_TRACK_FILL=0.58`` on the command line. A was stopped after its first global route.

.. list-table::
   :header-rows: 1

   * - Top
     - before (run ``2026-12-26-pcd_top-grt-balance``)
     - A: spread egress pins
     - B: spread egress pins, spine 71.01 um
   * - placement setup at SS, WNS and TNS
     - -30.0 ps, -0.59 ns
     - -16.7 ps, -0.03 ns
     - -72.9 ps, -1.66 ns
   * - clock tree stage, setup at SS, hold at FF
     - -8.5 ps, -32.4 ps
     - -15.4 ps, -46.5 ps
     - -5.8 ps, -51.5 ps
   * - first global route, overflow
     - 1,245
     - 517 (331 along the spine, 130 over the bottom row and its channels, 52 over the top row, 4 in its channels)
     - 15 (all at the corners of ``u_engine_1`` and ``u_engine_5`` beside the centre channel)
   * - first global route ended, after the stage's start
     - 62 min
     - 46 min
     - 31 min

B's placement is slower on the egress read path, the class that was already worst: ``g_egress[1].u_port.read_select[9]_reg`` to ``u_stage.pin_data[59]_reg``, whose stage register now stands up to 120 um beside the channel, and whose spine is 7.6 um taller. B became the flow's setting (``TOP_SPINE_TRACK_FILL = 0.58``, 4f3f966), and its database was moved into ``build/`` with its stage checksums written again for the new paths.

Global route
------------

B's global route stage (scripts of 4f3f966, 44 min 43 s, 6.0 GB)::

    Figure grt_overflow_first: 15
    Figure grt_overflow: 18
    Figure grt_wns_SS_ps: -207.2
    Figure grt_whs_FF_ps: -123.4
    Clock balance: round 2, target 721.2 ps at SS, 8 chains changed, overflow 18
    Figure grt_balance_wns_SS_ps: -198.8
    Figure grt_balance_tns_SS_ps: -40025.0
    Figure grt_balance_whs_SS_ps: -158.0
    Figure grt_balance_whs_FF_ps: -110.3

The picture is the global route's database, drawn by ``flow/clock_picture.tcl`` and ``flow/clock_picture.py`` (engines hatched, egress ports blue, ingress ports green, egress crossbar orange, dispatcher purple, the clock structure red). The egress stages now run along the north edge over the top engines.

.. image:: 2026-12-26-pcd_top-egress-spread.png

The overflow is gone, but the timing on the routes is not better than before. Read on the saved database with global-route parasitics (a probe script, not committed), the failing endpoints fall into these classes:

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Endpoints
     - Worst
   * - setup, SS
     - an ingress port's registers to its beat clock gate
     - 3
     - -198.8 ps
   * - setup, SS
     - ingress crossbar select to ``u_engine_7/in_data``
     - 96
     - -193.4 ps
   * - setup, SS
     - egress buffer to its output stage
     - 640
     - -166.0 ps
   * - setup, SS
     - dispatcher to ``u_engine_7/cfg_data``
     - 10
     - -124.9 ps
   * - hold, SS and FF
     - dispatcher and egress crossbar to retry timer 3
     - 22 and 25
     - -158.0 ps, -110.3 ps
   * - hold, FF
     - ingress buffer entries to each other and to their port, mostly scan shift
     - 507
     - -78.2 ps
   * - hold, FF
     - engine ``egr_data`` outputs to the egress crossbar (``u_engine_1``, ``_2`` and ``_6``)
     - 516
     - -53.3 ps
   * - hold, FF
     - ingress pins to the ingress pin registers
     - 457
     - -54.6 ps

In all, 1,042 endpoints fail setup at SS, 290 hold at SS and 1,762 hold at FF.

Three causes stand out in the paths:

* ``u_ingress_xbar.g_slice[7].select[1]_reg`` drives 43.2 fF, and the first buffer of its fan-out takes 294.4 ps, on a net that placement estimated short. The stage repairs on placement estimates, because ``repair_timing`` on the top's global routes stops with EST-0104, so such nets are first seen by the repair on the extracted routes.
* Retry timer 3's clock gate (``u_dispatch.g_timer[3].u_timer_gate.u_icg``, ICGx1) stands 28.9 um from the root buffer of its registers' tree and drives 19.3 fF at 304.2 ps of slew, which delays its 32 registers by about 140 ps. It is the only clock gate over 150 ps of the 469.
* The ingress buffer entries beside the centre channel hang on two spine leaves, ``clkspine_spine_1_0_0_0`` and ``clkspine_spine_0_1_1_1``, whose clusters arrive about 140 ps apart at FF: a cluster buffer under the second (``clkbuf_2_1_0_clkspine_spine_0_1_1_1_net``) drives 44.2 fF and takes 83.5 ps. The balance works on each leaf's mean at SS, so a cluster that lags its own leaf is not seen.

Detailed route
--------------

``make -o build/pcd_engine/6_final.odb -o build/pcd_top/5_1_grt.odb build/pcd_top/5_route.odb`` at 10 threads took 2 h 38 min at a peak of 24.9 GB. The violations fell as follows, and the route ended after its 30 iterations with seven markers::

    [INFO DRT-0199]   Number of violations = 39398.    (0th iteration, 47 min)
    [INFO DRT-0199]   Number of violations = 5168.     (1st, 53 min)
    [INFO DRT-0199]   Number of violations = 3340.     (2nd, 22 min)
    [INFO DRT-0199]   Number of violations = 75.       (3rd)
    [INFO DRT-0199]   Number of violations = 10.       (7th to 18th)
    [INFO DRT-0199]   Number of violations = 7.        (21st to 30th)
    Figure antenna_nets: 0
    Figure router_violations: 7

Run ``2026-12-25-pcd_top-route``, on a global route with 1,507 overflow, had stalled at 286 markers, 786 of whose 986 at the tenth iteration lay at an egress stage in the north band. This route has none there. All seven markers lie on the east edge of ``u_engine_5``, beside the centre channel, and belong to two nets, ``net84006`` (a via stack 1 um inside the engine at y = 178.8 um, shorting the engine's M6 VDD strap) and ``_11007_`` (an M6 jog 1 nm into the engine at y = 22.1 um). Both lie in the gcells beside the engine's corner that the global route left overflowing. ``flow/routed_repair.tcl`` now reads the router's report (``ROUTER_MARKERS``) and routes the nets of its markers again, from new guides, with the repair's own changes.

Repair on the extracted routes
------------------------------

The top had no repair after detailed routing. ``top-repair`` (49b8244) runs the engine's routed repair on the top: extraction, Vt swaps in place on the worst paths, then the resizer, with the detailed route of any added or moved cell held to M7 and the incremental global route given the global route stage's layers (M8 at zero capacity). The stage's first figures, on the extracted routes::

    Figure repair_before_wns_SS_ps: -197.7
    Figure repair_before_whs_SS_ps: -150.6
    Figure repair_before_wns_FF_ps: 65.7
    Figure repair_before_whs_FF_ps: -102.8

Three things stopped the first tries, each mended in the script:

* Each round of Vt swaps times the whole top again, about 20 s a round, so the default of 300 rounds for setup and again for hold would have taken hours. The top now takes 20 rounds of each (``TOP_REPAIR_SWAP_ROUNDS``) and leaves the rest to the resizer.
* ``repair_timing -hold`` stops the session with RSZ-0060 once it reaches its buffer share (seen in a probe on the global route with a share of 0.01%, after 102 buffers), and the top misses hold on 1,761 endpoints at FF. The top's share is 5% (``TOP_REPAIR_HOLD_BUFFERS``), and a stop at the share keeps the buffers placed until then.
* The resizer's rebuffering stopped the session on a routed net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_egress\[0\].u_port.read_select\[0\]_reg/QN' and net '_14640_' at grid (196935, 235695): found route to 1 pins, expected 2

  The top's setup repair now runs without buffering (``TOP_REPAIR_SETUP_OPTIONS = -skip_buffering``), so it resizes and swaps only.

The stage then ran to its detailed route (scripts of b6008f5 with the options above, 39 min to that point). The resizer's own tables, on the extracted wires and its estimates of the nets it changed, read::

    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |       0 |    4411 |        0 |    128 |    76 |    +0.0% |  -49.121 |   -16181.7 |   -19547.9 |    942 | g_ingress\[2\].u_port.pin_data_q\[108\]_reg
    [INFO RSZ-0046] Found 1534 endpoints with hold violations.
    [WARNING RSZ-0066] Unable to repair all hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Figure repair_cells_changed: 4146
    Figure repair_marker_nets: 2
    Figure repair_nets_rerouted: 7178

So resizing (4,411 moves), cloning (128 gates) and pin swaps took setup from -197.7 to about -49 ps in the resizer's reading. RSZ-0032 counts only the hold repair's last pass: the stage's database holds 13,238 cells named ``hold*`` against 11,713 in the detailed route's, so the hold repair added 1,525 buffers, and its own table ended at -1.9 ps. The detailed route of the 7,178 changed nets (``flow/eco_route.sh``) stopped once on DRT-1231 at an untouched scan flop's SE pin (``g_egress\[0\].u_port.g_entry\[12\].data_q\[162\]_reg/SE``), as the engine's had, and its second try was stopped after 55 minutes at the end of the session, so the repair has no routed database and no extracted figures.

Sign-off and flat timing of the detailed route
----------------------------------------------

The detailed route's database was finished (``flow/finish.tcl`` with ``FINISH_SOURCE=5_route``) and streamed (``flow/stream_gds.py``) in a build folder of its own, so that sign-off could measure the rebuilt top while the repair ran, and ``signoff run signoff/pcd_top.toml -j 6`` ran on it. By the end of the session it had given::

    PASS  size, design, structure, bench, equiv, coverage, gatesim, placement, crossings, mutants, grid, power, macros, parasitics, corners
    FAIL  rtl          6 of 7 items passed
            fail pending/registers: nothing fails under the pending row pcd_top:rtl:registers: remove the row
    OPEN  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to net84006
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 990 pins over; worst g_egress[1].u_stage_reset.rst_copy_n_reg/D 2.705 ns (at most 0.15)
    OPEN  slack        34 of 42 items passed
            fail setup/func/SS: -0.19773 ns (at least 0), g_egress[1].u_port.read_select[9]_reg/QN to g_egress[1].u_port.u_stage.pin_data[206]_reg/D; 1856 of 37089 endpoints miss
            fail hold/func/FF: -0.10285 ns (at least 0), u_egress_xbar.g_port[0].g_side[1].data_q[2]_reg/QN to u_dispatch.g_timer[3].timer_high[9]_reg/SI; 1531 of 37342 endpoints miss
            fail setup/scan_shift/SS: -0.030887 ns (at least 0), rst_n to g_egress[0].u_port.u_stage.pin_valid_reg/D; 1 of 37342 endpoints miss

The RTL match now pairs every register, which confirms the RTL fix of a3fc6fb on a routed top, so its pending row is removed. The worst slew lies on the one tie-high net that synthesis maps (``hilomap -singleton``), whose 41 loads are the reset copies' D and set pins across the die; ``flow/floorplan_top.tcl`` now gives each load a tie cell of its own (``repair_tie_fanout``: 41 high and 37 low cells in a probe on this floorplan), not yet built. The run's IR, DRC, routing and clock checks had not ended when the session ended.

``make check-flat`` on this sign-off run (func and scan_shift, each at SS and FF)::

    Figure flat_setup_func_SS_ps: -227.9
    Figure flat_hold_func_SS_ps: -150.6
    Figure flat_boundary_setup_func_SS_ps: 6201.2
    Figure flat_boundary_hold_func_SS_ps: -21.6
    Figure flat_register_inputs_hold_func_SS_ps: 97.0
    Figure flat_setup_func_FF_ps: 99.5
    Figure flat_hold_func_FF_ps: -102.8
    Figure flat_boundary_setup_func_FF_ps: 147.0
    Figure flat_boundary_hold_func_FF_ps: -69.2
    Figure flat_register_inputs_hold_func_FF_ps: 40.2
    Figure flat_setup_scan_shift_SS_ps: -30.9
    Figure flat_hold_scan_shift_SS_ps: 4.1
    Figure flat_boundary_setup_scan_shift_SS_ps: 1222.0
    Figure flat_boundary_hold_scan_shift_SS_ps: 41.3
    Figure flat_register_inputs_hold_scan_shift_SS_ps: 97.0
    Figure flat_setup_scan_shift_FF_ps: 336.5
    Figure flat_hold_scan_shift_FF_ps: -33.8
    Figure flat_boundary_setup_scan_shift_FF_ps: 1768.3
    Figure flat_boundary_hold_scan_shift_FF_ps: -16.9
    Figure flat_register_inputs_hold_scan_shift_FF_ps: 40.2

The boundary setup figure at SS is wrong: ``find_timing_paths`` returns one path for each group, and the script took the first, here the asynchronous group's ``rst_n`` into ``u_engine_4/reset_n_reg``. Its report shows the worst core_clk path across the boundary at -227.9 ps (``u_ingress_xbar.g_slice[7].select[1]_reg`` into ``u_engine_7/u_in.pin_data[109]_reg``). The script now takes the worst slack over every group, for the boundary and for the register-driven inputs; the scan_shift runs ran with that change. Its hold of +4.1 ps disagrees with the -150.6 ps that sign-off's scan_shift mode reads on retry timer 3's scan input, which was not looked into.

Not done
--------

The repaired top has no routed database. No sign-off run of the top has ended whole on the current engine, and B0 was not worked on. The next changes are for the clock tree and the repair: retry timer 3's clock gate beside its registers, the clusters beside the centre channel, hold at the engines' egress outputs and the ingress pins, and a repair on the global routes once the overflow is this low.
