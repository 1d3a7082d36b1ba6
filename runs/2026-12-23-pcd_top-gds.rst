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

Top sign-off on the routed database
-----------------------------------

``signoff run signoff/pcd_top.toml -j 10 --record`` was started on the top's final database at 00:26. Its groups as they ended::

    PASS  bench        14 of 14 items passed, 74 s
    PASS  coverage     6 of 6 items passed, 127 s
    FAIL  equiv        5 of 6 items passed, 162 s
            fail registers: 878 of 17527 registers' next states differ from the synthesised netlist: g_egress[0].u_port.g_entry[0].data_q[16]_reg, ...
    FAIL  gatesim      11 of 22 items passed, 532 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 58: egress 0: unexpected packet, header f10050104, ...
    PASS  mutants      3 of 3 items passed, 620 s
    FAIL  crossings    2 of 3 items passed, 718 s
            fail unlisted/func: 216 crossings with no [[crossing]] entry: scan_in[215] (asynchronous) to u_engine_7.scan_in[26] (core_clk).
    FAIL  rtl          5 of 6 items passed, 763 s
    FAIL  lvs          6 of 7 items passed, 1351 s
            fail shorts: 1 shorts: VDD to _15043_ to net81603
    PASS  grid         7 of 7 items passed, 1511 s
    PASS  placement    4 of 4 items passed, 1530 s
    FAIL  macros       6 of 7 items passed, 1620 s
            fail lef/pcd_engine: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP
    ERROR power        0 of 1 items passed, 2335 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 58: egress 0: unexpected packet, ...
    ERROR ir           0 of 1 items passed, 2335 s

The later groups::

    FAIL  electrical   6 of 13 items passed, 3810 s
            fail slew/func/SS: 1683 pins over; worst scan_en_tree_2_1/A 0.5256 ns (at most 0.15), wire82403/A 0.5194 ns (at most 0.15)
            fail port_buffers: 83 ports meet logic with no buffer or pad between: egr0_ready, egr1_ready, scan_in[0], ...
    PASS  parasitics   3 of 3 items passed, 3813 s
    FAIL  slack        27 of 36 items passed, 3817 s
            fail recovery/func/SS: -0.051662 ns (at least 0), rst_n to u_reset_sync.rst_sync_n_reg/RESETN
            fail setup/func/SS: -0.15162 ns (at least 0), u_dispatch.status_valid_reg/QN to g_egress[0].u_port.g_entry[15].u_gate.u_icg_split_5/ENA; 882 of 37319 endpoints miss, by 31.11 ns in all
            fail hold/func/FF: -0.091789 ns (at least 0), ing1_data[79] to g_ingress[1].u_port.pin_data_q[79]_reg/D; 1185 of 37572 endpoints miss, by 31.17 ns in all
    PASS  corners      11 of 11 items passed, 3817 s
    FAIL  drc          3 of 4 items passed, 4236 s
            fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (555.38, 418.94) in pcd_top, (555.38, 418.98) in pcd_top, (555.38, 375.74) in pcd_top and 1 more; stock blocks have none
    FAIL  clocks       7 of 10 items passed, 6135 s
            fail port_skew/func/SS/core_clk: 0.079197 ns (at most 0.04444), g_ingress[2].u_port.pin_data_q[119]_reg/CLK at 0.6599, mean 0.7391; 92 of 1062 port registers over
    PASS  constrained  19 of 19 items passed, 6135 s
    PASS  sdc          22 of 22 items passed, 6136 s

The run ended after 2 h 3 min::

    FAIL  routing      3 of 5 items passed, 7364 s
            fail rules/Short/M6: 6 in .../routing/violations.txt: VDD and _15043_ at 553.712 418.960 um, ...
            fail shorts: 2 shorts: VDD to _15043_ on V6 at 553.168 418.960 um, VDD to net81603 on V6 at 555.280 375.760 um
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL pcd_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, crossings, macros, routing, power, ir, drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` it wrote the top's figures to ``runs/signoff.csv``. Every failed item now stands in ``signoff/pending``, except the crossings, which the static entry covers from 8f9443d on.

The DRC deck ran on 669 of the die's 3,344 windows and found only the bends of the M6 shorts beyond what stock blocks break. The slew misses sit on the scan enable tree and on long repair wires. Once the clock gating is fixed, the clock tree's spread after routing is the main timing fault: it breaks the port skew, and the worst setup and hold paths above run between registers whose clocks the route moved apart.

Flat timing
-----------

``make check-flat`` timed the top's final netlist and parasitics from this sign-off run with the engine's from its own run, in one sta session for each mode and corner. Its first run stopped at once, because ``suppress_message`` is an OpenROAD command and sta's own is ``suppress_msg``. The next run read sta's slacks, which come in the Liberty's unit (ps), as seconds, and reported 11,371 drivers without parasitics. Each of them drives no load: 11,308 are unconnected outputs, and 63 drive nets without sinks, among them clock buffers whose registers the skew step had moved away. None has a wire to extract. Commit dfbc2b6 converts the slacks by the Liberty's unit and asks parasitics only of drivers with loads. With seven of the eight engines left without parasitics (``ENGINE_INSTANCES=u_engine_0``) the check fails as it should::

    FAIL  461513 loaded drivers without parasitics, 3566 partly annotated

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Boundary setup (ps)
     - Boundary hold (ps)
   * - func, SS
     - -151.6
     - -102.7
     - -143.6
     - -24.0
   * - func, FF
     - +84.7
     - -95.9
     - +236.3
     - -24.9
   * - scan_shift, SS
     - -20.2
     - -99.2
     - +1,342.0
     - +10.0
   * - scan_shift, FF
     - +268.7
     - -91.6
     - +1,803.7
     - -16.9

The worst boundary setup path is the configuration broadcast from ``u_dispatch.cfg_data[15]`` into ``u_engine_7``'s ``u_cfg.write_data[15]``, as on the global route. The worst boundary hold path in func runs from ``scan_in[110]`` into the first scan flop of one of ``u_engine_4``'s chains, whose hold the func constraints still time. Sign-off times the engines by their Liberty views and gives -151.6 ps of setup at SS as well, so the flat and the abstract views agree on the worst setup path of this database. The flat hold at SS (-102.7 ps) is worse than sign-off's (-79.7 ps), and its path was not read.

Every test of the bench fails on the final netlist, and power and IR drop cannot run without the workload. The 878 registers that equivalence rejects are data registers of the egress buffer entries, in runs of neighbouring bits, which pointed to the clock tree. In the final netlist ``g_egress[0].u_port.g_entry[0].data_q[16]_reg`` is clocked by ``clkport_307_net``, a driver of the skew step, while its neighbour ``data_q[17]_reg`` is still clocked under its entry's gate (``entry_clk_split_6``). The skew step fed each late group of registers from the nearest tap that was early enough anywhere in the tree, so gated registers landed on the free tree, and 11 free registers behind gates.

Commit 1513286 limits a late group's taps to its own branch, from its leaf up through buffers to its clock gate or the clock port, and makes the clock tree stage compare every register's clock gating (the inputs of the gate above it, through buffers) with the gating before the tree, and stop on any change. Run on this build's databases, the comparison gives::

    Clock gating: g_egress\[0\].u_port.g_entry\[0\].data_q\[16\]_reg was {gate clk {g_egress\[0\].u_port.g_entry\[0\].u_gate.enable} scan_en}, now {port clk}
    Figure cts_gating_changed: 878

The 216 crossings from ``scan_in`` into the engines' chains are functional-mode paths from ports that carry nothing in that mode, now listed as static in ``signoff/pcd_top.toml`` (8f9443d). The LVS short is the router's M6 marker at ``u_engine_2``. The macro check compares the engine's routed LEF with the placement abstract that the top's database was made from, which lacks the implant obstructions of the SLVT cells added after placement.

The top's clock tree stage was then run again by hand from this build's placement with the scripts of 1513286, in a separate folder so as not to disturb the sign-off run (18 min 33 s)::

    Clock tree: 1062 port registers of 17527, 307 early and 172 late groups at SS
    Clock tree: port registers from -22.2 to 27.6 ps of the mean at SS
    Clock tree: port registers from -14.6 to 39.0 ps of the mean at FF
    Figure cts_gating_changed: 0

For 112 of the 172 late groups no tap on their own branch is early enough, so they stay late. The stage's figures against the run before the fix:

.. list-table::
   :header-rows: 1

   * - Figure
     - Taps anywhere (060e776)
     - Taps on the own branch (1513286)
   * - setup WNS, TNS at SS
     - -24.6, -175.3 ps
     - -35.7, -322.0 ps
   * - hold WNS at SS, FF
     - -28.9, -55.1 ps
     - -46.7, -67.9 ps
   * - hold buffers
     - 254
     - 1,367
   * - registers with changed gating
     - 878
     - 0

That database was not routed in this run.
