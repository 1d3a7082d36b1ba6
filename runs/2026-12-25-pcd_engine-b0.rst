Engine B0 repair on the final engine, 2026-12-25
================================================

``make build/pcd_engine_b0/5_3_grt.odb`` ran ``eco/b0_repair.tcl`` at 4 threads on the final engine of run ``2026-12-25-pcd_engine-final`` (64,571 instances, so 2,582 may change), with the B0 constraints and the scripts of 38329bf. It took 11 min 54 s at 3.6 GB::

    Figure b0_before_wns_SS_ps: 22.4
    Figure b0_before_whs_FF_ps: -4.7
    Figure b0_before_nets_over_slew_target: 1224
    Figure b0_before_hold_endpoints_under_margin: 14
    Figure b0_slew_vt_swaps: 1020
    Figure b0_slew_left_after_swaps: 415
    Figure b0_hold_vt_swaps: 15
    Figure b0_slew_resized: 331
    Figure b0_slew_buffers: 94
    Figure b0_cells_changed: 1299
    Figure b0_swapped_wns_SS_ps: -0.3
    Figure b0_swapped_whs_FF_ps: 1.0
    Figure b0_swapped_nets_over_slew_target: 30

.. list-table::
   :header-rows: 1

   * - Engine, B0 constraints
     - A0 final (extracted)
     - After the repair (A0 wires, new nets estimated)
   * - setup at SS
     - +22.4 ps
     - -0.3 ps
   * - hold at FF with 10 ps uncertainty
     - -4.7 ps, 14 endpoints under 1 ps
     - +1.0 ps, none under 1 ps
   * - nets over the 95 ps target at SS
     - 1,224
     - 30
   * - cells changed, allowed
     - 0
     - 1,299 of 2,582 (50% of the allowance)

The repair fits in half of the 4% allowance, but its estimate of setup falls to -0.3 ps, below the 5 ps setup margin that the Vt swaps keep, so the resizing or the buffers after them took the last of it. Which one did is not yet read from the log.

Not run: the detailed route of the 1,462 nets left without wires (``flow/eco_route.sh``, about 21 GB on the engine), because the top's detailed route used the machine's memory, and therefore the final stage, the B0 views, the change count on a final database and the B0 sign-off. The top's B0 needs these views and was not run either.
