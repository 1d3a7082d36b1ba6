pcd_engine whole sign-off, 2026-12-21
=====================================

``signoff run signoff/pcd_engine.toml -j 6 --record`` ran every check on the routed engine of run ``2026-12-21-pcd_engine-route`` (final stage with renamed nets, commit 0445fd0) in 43 minutes. It wrote the 14 main figures to ``runs/signoff.csv``::

    SIGNOFF FAIL pcd_engine (not signed off): 23 passed; failed: rtl, structure, electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +9.1 ps
     - 0
   * - Hold slack, func, FF
     - +0.95 ps
     - 0
   * - Setup slack, scan_shift, SS
     - +2,233 ps
     - 0
   * - Clock skew, latency (SS)
     - 66.9 ps, 278.2 ps
     -
   * - Port skew
     - 29.6 ps
     - 30 ps
   * - Static IR drop
     - 0.49% (3.4 mV)
     - 1.0%
   * - Power on the workload
     - 43.2 mW (macros 24.9 mW)
     -
   * - DRC
     - 0 violations, 23,068 stock markers
     - no class beyond a stock block's
   * - Utilization
     - 57.3%
     - 54% (own band +/- 3)

Passed: lock, design, bench, coverage, gatesim (22 runs on both netlists), size, equiv, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack (36 of 36), clocks, sdc, constrained and exceptions.

Failures
--------

``structure`` found 16 unread inputs, ``cfg_data[48]`` to ``cfg_data[63]``. The configuration bus carries a write's 64-bit data field and no engine register is wider than 48 bits, so they are now listed under ``[[allow]]`` with that reason. ``signoff run --only structure`` then passed 7 of 7 items on the same database.

``electrical`` found 100 pins over the 150 ps slew limit at SS (25 at FF)::

    scan_out[3]                             0.150000    0.324412   -0.174412 (VIOLATED)
    scan_out[2]                             0.150000    0.265645   -0.115645 (VIOLATED)
    place9927/A                             0.150000    0.228028   -0.078028 (VIOLATED)

They are the scan outputs, driven by a BUFx2 over a long wire into 10 fF, and long nets that repair had judged from estimated wires. A slew repair stage on the routed wires was tried next: it extracted the routed database, found 109 violations, resized 47 cells, added 84 buffers, unrouted the 495 nets of the cells it had touched and ran the detailed router again, which died on signal 11 after 39.6 minutes at 30.6 GB, before writing a database::

    [INFO RSZ-0034] Found 109 slew violations.
    [INFO RSZ-0039] Resized 47 instances.
    [INFO RSZ-0038] Inserted 84 buffers in 83 nets.
    Route repair: 495 nets to route again
    Command terminated by signal 11

The stage was taken out of the flow again, and the slew misses stand in ``signoff/pending``. The next engine build should size the scan output buffers at stitching and give repair a slew margin before routing.

``rtl`` could not pair the final netlist with the RTL::

    fail outputs: 1 of 264 outputs differ from the RTL: egr_last
    fail registers: 845 of 10094 registers' next states differ from the RTL
    note: 2015 registers of the RTL have no partner: u_pass.fold_entry[2][27], ...

2,013 registers of the netlist carry generated names (``_83084_`` and so on), among them the column accumulators' ``frozen`` and ``accumulator`` arrays, so the registers that read them could not be matched. ``equiv`` (final against synthesised netlist) and ``gatesim`` pass, so the layout keeps the synthesised logic, but the synthesis must keep the names of registers mapped from arrays before this check can pass. It stands in ``signoff/pending``.

``mutants`` is open at 25 of 30 (row in ``signoff/pending``).
