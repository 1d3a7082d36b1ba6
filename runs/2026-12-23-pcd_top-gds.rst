Both levels built from a clean folder, 2026-12-23
=================================================

The machine was replaced before this run, so ``make -j2 all`` built both levels at 8 threads from an empty build folder, with the scripts of 060e776. The engine's path is that of 303c4ac, and the top's that of the first pass (``2026-12-23-pcd_top-first-pass``). The clean-clone CI run beside it passed in 20 min 11 s.

Engine
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Figures
   * - placement
     - +23.0
     - 0
     - -
     - 57,109 cells, 50.61%, 5 min 37 s
   * - clock tree
     - +0.5
     - 0
     - +9.9
     - 14 min 3 s
   * - global route
     - +0.2
     - 0
     - +9.6
     - no overflow
   * - detailed route
     - -
     - -
     - -
     - 0 router violations, routing stage 1 h 34 min 39 s, 28.1 GB
   * - final
     - +24.9
     - 0
     - +3.7
     - 65,582 cells, 9,778.1 um2, hold buffers 4.06% of cell area
   * - whole ``signoff``
     - +24.9
     - 0
     - +3.7
     - SIGNOFF OPEN on mutants alone

The first whole ``signoff`` run (``-j 6``, 28 min) failed its slack, electrical and record items only because the pending list and ``runs/signoff.csv`` still held the misses of the engine before::

    fail pending/*: nothing fails under the pending row pcd_engine:electrical: remove the row
    fail pending/*: nothing fails under the pending row pcd_engine:slack: remove the row
    fail setup_slack_ns: 0.024897, recorded as -0.002429 (within 0.0178)

Both rows were removed, and the second run, with ``--record``, gave::

    SIGNOFF OPEN pcd_engine (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 303c4ac at 6 threads (``2026-12-23-pcd_top-signoff``)
     - 060e776 at 8 threads
   * - setup WNS at SS
     - -2.4 ps, 1 endpoint
     - +24.9 ps
   * - hold WNS at FF
     - +3.5 ps
     - +3.7 ps
   * - pins over the slew limit
     - 4 (worst ``scan_chain_port_7/A`` 172.5 ps)
     - 0 (worst ``place13937/A`` 142.2 ps)
   * - port skew at SS
     - 21.2 ps
     - 20.6 ps
   * - IR drop, power
     - 0.50%, 43.73 mW
     - 0.50%, 43.71 mW
   * - DRC, LVS
     - 0, 7 of 7
     - 0, 7 of 7

The engine's scripts did not change between the two builds. Only the thread count did, so the two misses of the build before were cleared by a different routed result, not by a fix. The unsplit wire between a chain's two end buffers is still in the flow. ``make checks CHECK_LEVELS=pcd_engine`` passed: scan shift through 27 chains on the routed netlist (13,851 bits), four-state after reset (48 edges), SLVT 4.3%, hold buffers 4.06%, longest chain 449, utilization 53.67%, aspect 0.991, and a B0 exposure of 773 nets over 100 ps and 18 endpoints under 5 ps against 2,623 allowed.

Top
---

The top's placement (60,219 cells, WNS +39.6 ps) repeated the first pass exactly. Its clock tree stage took 13 min 35 s, against 27 min 31 s in the first pass on the engine built at 6 threads. It put in 254 hold buffers, against 1,619, and left setup -24.6 ps (TNS -175.3 ps) at SS and hold -28.9 ps at SS and -55.1 ps at FF, with the same port groups as in the first pass.

The routing stage's global route left 458 overflows, the repairs on placement estimates added 817 buffers in 668 nets and 565 hold buffers, and the incremental route ended without overflow. On global-route estimates::

    Figure grt_wns_SS_ps: -203.9
    Figure grt_whs_SS_ps: -79.1
    Figure grt_tns_SS_ps: -56487.2
    Figure grt_wns_FF_ps: 107.0
    Figure grt_whs_FF_ps: -102.5

Detailed routing then ran 25 minutes before the kernel killed it for memory (19.3 GB resident), while the engine's second sign-off run compiled its gate-level simulations beside it::

    Out of memory: Killed process 16512 (openroad.bin) total-vm:20058672kB, anon-rss:19148700kB
    make: *** [flow/backend.mk:116: build/pcd_top/5_route.odb] Error 137

The global route database had been written. Commit dec7353 splits the routing stage in two, global routing with its repairs (``5_1_grt.odb``) and detailed routing, and the detailed route was started again from that database, with ``make -o build/pcd_top/route.sum`` so that the global stage was not repeated.
