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

The detailed route ran 1 h 37 min (peak 22.0 GB) and left 6 markers after 30 passes, all shorts on M6 at the east edge of ``u_engine_2``, where two signal nets (``net81603`` and ``_15043_``) enter the engine's obstruction and touch its VDD wire::

    violation type: Short
        srcs: net:_15043_ inst:u_engine_2
        bbox = (553.1410, 418.9440) - (554.2830, 418.9760) on Layer M6

The passes went 42,390, 5,999, 4,278, 100 and 17 markers, and then stayed at 6 until the last pass. The final stage (4 min 2 s) and the GDS followed.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS, FF (ps)
     - Figures
   * - clock tree, placement parasitics
     - -24.6
     - -175.3
     - -28.9, -55.1
     - 13 min 35 s, 254 hold buffers
   * - global route after repair
     - -203.9
     - -56,487
     - -79.1, -102.5
     - 458 overflows first, 0 after repair
   * - final, extracted
     - -151.6
     - -31,193
     - -78.8, -92.1
     - 81,838 cells, 13,594.1 um2, hold buffers 7.23% of cell area, 6 router markers

The routed tree is far wider than the clock tree stage estimated. ``flow/clock_report.tcl`` on the final database gives the spine's registers from 620.9 to 876.4 ps at SS (255.5 ps of skew) and from 396.1 to 581.2 ps at FF (185.1 ps), against -32.4 to +43.9 ps of the mean at FF after the clock tree stage. The engines' internal leaves stand from -6.9 to +30.7 ps of the spine's mean at SS. The B0 exposure of the routed top is 5,222 nets over 100 ps at SS and 1,649 endpoints under 5 ps of hold at FF, against 3,273 allowed, so A0's repair margins must be raised, as the plan asks when the count nears 3%.

Paths on the global route
-------------------------

A probe timed ``5_1_grt.odb`` on its global-route estimates (the stage's own figures, WNS -203.9 ps and TNS -56,487 ps at SS) and sorted the 1,198 failing endpoints by start and end register:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From
     - To
   * - 372
     - egress crossbar ``valid_q``
     - egress port buffer entries ``data_q``
   * - 320
     - egress port ``read_select``
     - output stage ``skid_data``
   * - 214
     - egress port ``read_select``
     - output stage ``pin_data``
   * - about 130
     - dispatcher ``status_valid``
     - clock gates of the egress entries (``u_icg_split_*``)
   * - 28
     - ingress ``beat_data``, dispatcher ``cfg_data``
     - engine ``in_data``, ``cfg_data``
   * - 2
     - ``rst_n``
     - ``u_reset_sync``

Three causes stand out. The broadcast of ``cfg_data`` to ``u_engine_7`` crosses most of the spine through seven buffers, one of which carries 225 ps of wire, and the engine's own input path asks 170.4 ps of setup, so it misses by 203.9 ps. The egress output stage is clocked about 135 ps before the port buffer that feeds it (650.0 ps against 785.3 ps of clock network delay at SS), and ``read_select[13]`` drives 13 loads through a buffer whose input wire adds about 200 ps, so the read multiplexer misses by up to 174.8 ps. The split clock gates of the egress entries are clocked about 220 ps before the dispatcher register that enables them, so their enable paths miss by up to 183.7 ps. The reset recovery miss (-36.8 ps) is the constraint fault described in the first pass. None of these was changed in this run.
