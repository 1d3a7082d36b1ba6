Engine input hold budget and reset assertion bound, 2026-12-25
==============================================================

Two constraint faults were mended together, and the engine was rebuilt and signed off on them. The top was rebuilt on the new engine views as far as its global route.

Engine inputs driven straight from a spine register
---------------------------------------------------

The engine's SDC gave every spine-facing input a minimum input delay of 30 ps after the mean clock arrival, because every such input was taken to leave a spine flop through the ingress crossbar's AND-OR. Only ``in_valid``, ``in_last``, ``in_error`` and ``in_data`` do. ``rst_n`` comes from the engine's reset copy, ``cfg_*`` from the dispatcher's broadcast registers, ``ctl_wait_ok``, ``ctl_wait_no``, ``ctl_close_ack`` and ``ctl_release`` from the dispatcher's answer registers and ``egr_credit`` from the egress crossbar's credit register, each through wire alone. The spine's registers spread over 63.9 ps at SS and 51.7 ps at FF around the spine's mean, and the engines' leaves sit 6 to 27 ps after it at SS and 10 to 20 ps before it at FF (run ``2026-12-25-pcd_top-clock-corners``), so a register-driven input can change before the engine's mean clock arrival.

The fault, shown on the engine as it was built before the change (``make engine-cts`` at fda2b59, 4 threads, hold repaired against the 30 ps minimum) and timed with the new SDC at the clock tree stage on placement estimates (a probe script, not committed)::

    Summary FF: 64 register-driven inputs timed, 48 below zero, worst -12.1 ps
    u_cfg.write_data[1]_reg/D (SDFHx1_ASAP7_75t_L)  254.29  242.21  -12.08 (VIOLATED)
    u_cfg.write_addr[6]_reg/D (SDFHx1_ASAP7_75t_L)  254.31  243.50  -10.80 (VIOLATED)

With the old SDC the same database gives +17.9 ps at FF on those inputs.

The fix keeps the 30 ps minimum for the four crossbar inputs and gives the 64 register-driven inputs (``cfg_data[63:48]`` are unread) a minimum of 0 ps from the engine's mean clock arrival, in ``constraints/pcd_engine.sdc`` and in both engine sign-off configurations (``input_ns = [0.0, 0.6]``). The engine therefore takes no credit for the spine's clock-to-output, and the top repairs the rest of the skew on the spine side against the engine's timing views, where it is seen once. The same rebuild buffers every engine input at the floorplan (``buffer_ports -inputs``, 195 ``BUFx4``), which sign-off's electrical check had found missing on ``rst_n``.

Reset assertion
---------------

``rst_n`` asserts through the asynchronous clears of ``pcd_reset_sync`` and of the reset copies, and the copies reset the registers behind ``ingK_credit`` and ``egrJ_valid`` synchronously. OpenSTA does not time through a clear pin unless ``sta_preset_clear_arcs_enabled`` is set, so the only bound was the one from the pin to the synchroniser. On the top's floorplan database with the old SDC, ``report_checks -from [get_ports rst_n] -to`` the D pins of the six port registers gives::

    No paths found.

The top's SDC now sets the variable and bounds the assertion from ``rst_n`` to those six D pins (found from the ports) to one period, so that the second rising edge after ``rst_n`` falls resets them. It keeps the pin-to-synchroniser bound and bounds every other register to the 8-cycle minimum reset. On the same database with the new SDC::

    max_delay/setup group path delay
    g_ingress[1].u_port.pin_credit_reg/D (SDFHx1_ASAP7_75t_L)  865.46  554.19  311.27 (MET)
    g_egress[0].u_port.u_stage.pin_valid_reg/D (SDFHx1_ASAP7_75t_L)  866.17  335.17  530.99 (MET)

``flow/mode_sdc.tcl`` appends the setting to the hand-off SDC, since ``write_sdc`` drops Tcl variables.

Engine rebuild
--------------

``make engine-views`` at 8 threads from a clean build folder, with the scripts of 50baa91:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - synthesis and floorplan
     - 195 input buffers, core 171.990 x 173.880 um (die 174.150 x 176.040 um)
     - 1 min 56 s
   * - placement
     - 56,979 cells, 50.51% of the core, WNS +19.1 ps
     - 5 min 12 s, 1.0 GB
   * - clock tree
     - setup +0.8 ps at SS, hold +9.6 ps at FF, 5,251 hold buffers for 4,359 endpoints
     - 14 min 28 s, 1.6 GB
   * - global route and repairs
     - no overflow, setup -0.1 ps at SS, hold +8.0 ps at FF, 373 hold buffers
     - 7 min 14 s, 2.4 GB
   * - detailed route
     - 0 violations
     - 1 h 50 min, 24.8 GB
   * - repair on the extracted routes
     - 14 Vt swaps in place, wires kept, setup 6.0 to 23.9 ps at SS, hold -1.4 to +0.1 ps at FF
     - 2 min 27 s
   * - final
     - 65,787 cells, 9,732.7 um2, hold buffers 4.32% of cell area
     - 3 min 8 s

The engine built at fda2b59 to its clock tree for the comparison above placed 4,412 hold buffers at the clock tree stage, against 5,251 here. The placement and the tree changed with the input buffers as well, and how many of the added buffers the 64 register-driven inputs needed was not separated. On the final database with its SPEF, the register-driven inputs hold by +6.7 ps at FF and +35.2 ps at SS against the 0 ps minimum, and the crossbar inputs by +11.1 ps at FF against 30 ps.

.. image:: 2026-12-25-boundary-hold-reset-engine.png

The picture is the final engine without fill, drawn by ``flow/clock_picture.tcl`` and ``flow/clock_picture.py`` as ``make pictures`` does: the four macros at the west and east edges, the units' cells coloured by name (Chase unit blue, column accumulators green, plane memory orange, pass control purple, input cyan, configuration brown, egress pink, row decoder olive), clock tree cells red, the rest grey, and the pins on the south face.

Routed repair and sign-off
--------------------------

The first whole sign-off of the rebuilt engine failed electrical on one pin::

    fail slew/func/SS: 1 pins over; worst _56649_/B 0.1665 ns (at most 0.15)

The net is driven by a ``BUFx2`` (``place10391``) at about 80 um from its load, which the detailed route lengthened. The routed repair now swaps the driver of every net over the slew limit to a faster Vt while hold at FF stays at its value (0898245), here ``place10391`` to ``BUFx2_ASAP7_75t_SL``, which gives 148.8 ps at SS. The repair, final stage, GDS and views were rebuilt by ``make`` from the routed database. The second sign-off run passed every group but electrical, which failed only because the pending row for the missing port buffer no longer had anything under it::

    fail pending/*: nothing fails under the pending row pcd_engine:electrical: remove the row
    SIGNOFF FAIL pcd_engine (not signed off): 28 passed; failed: electrical

With the row removed, a third whole run on the same database passed::

    PASS  electrical   13 of 13 items passed, 919 s
    SIGNOFF PASS pcd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +23.9 ps at SS, hold +0.07 ps at FF, port skew 22.3 ps, clock slew 22.9 ps at TT, IR drop 0.42%, power 43.15 mW, die 174.15 x 176.04 um (30,657 um2), 65,787 cells, mutants 86.7% and 90% of the control mutants. ``make checks`` on the same database: SLVT 4.1% of cells, hold buffers 4.32% of cell area, 27 chains of at most 446 flops, utilization 53.62%, aspect 0.989, scan shift and four-state pass.

Top on the new engine views
---------------------------

The top was rebuilt by ``make`` from synthesis on the same scripts, the placed engine's abstract for floorplan and placement and the routed engine's views from the clock tree on. Its clock tree and global route read the views written before the routed repair's slew swap and the Vt swap that came with it. Both cells are inside the engine, and the two sets of views were not compared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - placement
     - 60,471 cells, WNS -30.0 ps (the reset bound to ``g_egress[0]``'s valid register and the retry timers), TNS -0.59 ns
     - 11 min 49 s (4 threads)
   * - clock tree
     - setup -8.5 ps at SS (TNS -52.0 ps), hold -32.4 ps at FF
     - 28 min 41 s
   * - global route and repairs
     - overflow 1,245 to 0, 3,274 slew buffers in 1,849 nets, setup -311.1 ps at SS (TNS -62.9 ns), hold -97.1 ps at SS and -108.9 ps at FF on global-route parasitics
     - 67 min 19 s, beside the engine's sign-off and B0 route

The reset bound holds at every stage from the clock tree on. On the global-route parasitics::

    g_egress[0].u_port.u_stage.pin_valid_reg/D (SDFHx1_ASAP7_75t_L)  869.41  839.41   30.00 (MET)
    g_egress[1].u_port.u_stage.pin_valid_reg/D (SDFHx1_ASAP7_75t_L)  870.04  833.02   37.02 (MET)
    g_ingress[3].u_port.pin_credit_reg/D (SDFHx2_ASAP7_75t_L)  870.42  672.55  197.88 (MET)

The top's own timing, which reads the engines' views, holds the register-driven engine inputs by +12.7 ps at FF and +72.2 ps at SS at its global route. The setup miss is the egress class that the last build also had, now worse: the worst endpoints are the data registers of egress port 1's output stage in the north band (-311.1 ps) and egress port 0's buffer entries (-205 ps). Its cause was not found in this run. The hold repair at global route found 676 endpoints, inserted one buffer and stopped (``RSZ-0064 Unable to repair all hold checks within margin``) with ``g_ingress[0].u_port.pin_last_q_reg`` at -32.4 ps on its estimate. The top was not routed in detail, so it has no final database and was not signed off on these views.

Not run
-------

``make check-flat`` needs a routed and signed-off top, so the flat timing across the engine boundary, at both corners and in both modes, has not been run on these builds. A probe that gave ``scripts/flat_timing.tcl`` the top's global-route parasitics, written by ``estimate_parasitics -global_routing -spef_file``, was stopped, because OpenSTA could not place the internal nodes of that SPEF (90,553 ``Warning 1652 ... pin not found`` in the slow corner alone). The hold of the register-driven engine inputs at the top therefore rests on the top's own timing with the engines' views. ``make engine-b0`` on the rebuilt engine changed 1,410 of its 2,631 allowed cells up to its global route (977 slew and 169 hold Vt swaps, 304 resizes, 82 slew and 4 hold buffers). Its detailed route (``flow/eco_route.sh``, 4 threads) was killed by the kernel 55 minutes in, ``Out of memory: Killed process ... (openroad.bin) ... anon-rss:21825312kB``, while the engine's sign-off and a CI run shared the machine, so B0 was not signed off at either level.
