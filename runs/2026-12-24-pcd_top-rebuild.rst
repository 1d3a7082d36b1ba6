Both levels built again with the fixed clock tree stage, 2026-12-24
===================================================================

The skew step of the clock tree stage had moved gated registers onto other branches of the top's tree (run ``2026-12-23-pcd_top-gds``), and its fix (1513286) changed a script that the engine reads too. So ``make`` rebuilt the engine from its clock tree on and the top from its floorplan on, at 8 threads, with the fixes below. The build folder held the databases of the run before, so placement and synthesis were reused where their inputs had not changed.

Engine
------

The engine's clock tree stage with taps on the own branch changed the tree (7 fewer instances), so the engine was routed again. Its scripts are those of 4608519 for the clock tree and routing stages and 55d1c35 for the final stage, and the later change to the skew step (8be356c) leaves its clock tree database byte-identical.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold FF (ps)
     - Figures
   * - clock tree
     - +0.5
     - +9.9
     - 9 min 8 s, no register's gating changed
   * - global route
     - +0.7
     - +10.0
     - no overflow, 3 min 33 s
   * - detailed route
     - -
     - -
     - 0 router violations, 1 h 7 min 58 s, 24.8 GB
   * - final, extracted
     - -0.9
     - +4.0
     - 65,516 cells, 9,772.1 um2, hold buffers 4.00% of cell area

The whole ``signoff`` run (``-j 6 --record``, 30 min) gave::

    FAIL  slack        35 of 36 items passed, 595 s
            fail setup/func/SS: -0.001102 ns (at least 0), cfg_data[4] to u_cfg.write_data[4]_reg/D; 1 of 25310 endpoints miss, by 0.001102 ns in all
    SIGNOFF FAIL pcd_engine (not signed off): 25 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other group passes, the mutant score (25 of 30) stays open, and the figures are recorded in ``runs/signoff.csv``. The one failing path is an input whose hold repair put two buffers on it (``HB4xp67`` at 137.4 ps and ``BUFx2`` at 65.4 ps at SS) for the fast corner. The build before passed with +24.9 ps from the same scripts but for the skew step, so the engine's setup closure is thin, as noted before. A trial repair on the routed database, by hand and without its detailed route (extraction, then ``repair_timing``), mended it with one cell swapped to a faster Vt (setup +21.0 ps on the repair's estimates), while its 10 ps hold margin also added 147 hold buffers, so such a stage needs a smaller hold margin. The stage is not in the flow, and any change to the engine's views makes the top start again from its clock tree, so the miss stands in ``signoff/pending`` for now. ``make checks CHECK_LEVELS=pcd_engine`` passed: scan shift through 27 chains (13,851 bits), four-state after reset (48 edges), SLVT 4.3%, hold buffers 4.00%, longest chain 449, utilization 53.65%, aspect 0.991, IR drop 0.50%, B0 exposure 767 nets over 100 ps and 5 endpoints under 5 ps against 2,620 allowed.

Top changes
-----------

Four faults found on the first routed top were fixed before it was built again:

- ``rst_n`` has an input delay without a reference pin (14943f6). ``set_max_delay -ignore_clock_latency`` leaves out the clock network but not the reference register's arrival, which had added the mean register latency (787 ps at SS) to the reset's path. The placed top now reads +699.5 ps on it.
- Every input and output has a buffer from the floorplan on (573566a): 739 input and 736 output buffers (``BUFx4_ASAP7_75t_R``). Sign-off had found 83 inputs meeting logic directly. The inputs of the spine's own chains (``scan_in[216]`` to ``scan_in[252]``) have no load at the floorplan and get none.
- The final stage copies the routed engine's SLVT implant obstructions into the engine master of the top's database (55d1c35), which the macro check compares with the routed LEF.
- Late register groups that take their tap on one tap net within a 100 um column share one tap buffer (8be356c, below).

Placement then gave 60,544 cells and WNS -4.9 ps at SS, against +39.6 ps before, on the credit output of ingress port 0 (the flop, three repair buffers, its inverter and the new port buffer, 286.7 ps against 281.8 ps).

Clock trunk spacing, tried and left off
---------------------------------------

The extracted wire delay of the first routed top's clock nets was compared with their placement estimate at SS. The long tap wires of the skew step came out worst::

    net68755              est  47.6 ps  ext 130.7 ps
    clkport_464_tap_net   est  32.5 ps  ext  84.0 ps
    clkport_473_tap_net   est  31.7 ps  ext  81.4 ps

``clkport_464_tap_net`` runs 145 um straight on M5 with 2,756 ohm, as estimated, but 38.4 fF against 24.9 fF, 34.2 fF of it coupling to two neighbouring tap wires at minimum spacing. So the routing stage can give every top clock net that drives only buffers, gates and blocks a double-spacing rule (395e143). A trial global route with the rule on the 2,778 such nets of the fixed clock tree, by hand on the database of the run before, ran into the router's relaxation loop::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net68750
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net68767

After 56 minutes it was still in its first route, after 38 congestion iterations and 24 such nets, and was stopped. The setting is off (4608519), and the rule must instead be given after global routing.

Clock tree stage
----------------

The first clock tree stage on the new placement failed::

    Clock tree: port registers from -132.0 to 25.6 ps of the mean at SS
    [INFO RSZ-0032] Inserted 8550 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The skew step takes the mean register arrival once, then gives every late group a tap buffer. 63 groups of ingress registers in the south band took their tap on one net, the trunk beside the clock pin, which then carried 64 loads (74 to 93 fF) behind a ``BUFx4f``. The whole tree became about 120 ps later (mean 801.7 ps against 682.2 ps), the early groups ended late with no delay, and the ingress pin registers stood 132 ps before the new mean. With ``SHARE_TAPS`` (8be356c) the late groups on one tap net within a column share one buffer, and the stage passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Taps anywhere (060e776)
     - Own branch, by hand (1513286)
     - Own branch, shared taps (8be356c)
   * - port registers from the mean at SS
     - -
     - -22.2 to +27.6 ps
     - -16.3 to +21.8 ps
   * - all registers from the mean at SS
     - -
     - -44.4 to +55.2 ps
     - -40.2 to +55.4 ps
   * - setup WNS, TNS at SS
     - -24.6, -175.3 ps
     - -35.7, -322.0 ps
     - -31.8, -864.3 ps
   * - hold WNS at SS, FF
     - -28.9, -55.1 ps
     - -46.7, -67.9 ps
     - -3.5, -33.5 ps
   * - hold buffers
     - 254
     - 1,367
     - 123
   * - registers with changed gating
     - 878
     - 0
     - 0

The second and third columns were placed without port buffers.

Top routed
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS, FF (ps)
     - Figures
   * - placement
     - -4.9
     - -4.9
     - -
     - 60,544 cells, 6 min 51 s
   * - clock tree, placement parasitics
     - -31.8
     - -864.3
     - -3.5, -33.5
     - 13 min 44 s, 123 hold buffers
   * - global route after repair
     - -159.5
     - -33,534
     - -40.1, -64.9
     - 861 overflows first, 0 after repair, 27 min 27 s
   * - detailed route
     - -
     - -
     - -
     - 2 router markers, 1 h 43 min, 37.7 GB
   * - final, extracted
     - -156.7
     - -54,648
     - -97.1, -89.4
     - 80,735 cells, 13,443.2 um2, hold buffers 6.51% of cell area

The detailed route used 37.7 GB at its peak, against 22.0 GB in the run before, so nothing large may run beside it. Its two markers are one short: ``net68193`` runs 172 um on M6 along the south part of ``u_engine_2`` and touches the engine's VDD wire::

    violation type: Short
        srcs: net:VDD net:net68193
        bbox = (383.0640, 289.2160) - (555.3780, 289.2480) on Layer M6

On the global route 987 endpoints fail. 506 of them are the ingress pin registers (``ingK_data`` to ``pin_data_q``), 208 are the dispatcher's retry timers fed from the egress stages' ``retry_source``, and 69 are egress buffer entries fed from the crossbar's ``valid_q``. The worst path (-159.5 ps) runs from ``retry_source[0]`` under the north pins to the clock gate of a retry timer in the spine, through twelve buffers, one of which drives a detoured wire of 215.8 ps, into a gate whose clock arrives 133 ps before the launching register's. The repairs of the routing stage read placement estimates because the first route left overflow, and a probe of the first routed top's global route (run ``2026-12-23-pcd_top-gds``) found 1,345 pins over the slew limit on the global-route estimates (worst 667.6 ps), which those repairs had not seen.

``flow/clock_report.tcl`` on the final database gives the spine's registers from 554.8 to 858.5 ps at SS (303.7 ps of skew) and from 368.3 to 563.1 ps at FF (194.8 ps), and the engines' internal leaves from -32.2 to -2.2 ps of the spine's mean at SS. The clock tree stage had estimated -40.2 to +55.4 ps at SS. The routed tree's spread is therefore still the top's main timing fault, and the trunk spacing that should narrow it is not yet in the flow. The B0 exposure is 4,991 nets over 100 ps at SS and 3,703 endpoints under 5 ps of hold at FF, against 3,229 allowed.

Top sign-off
------------

``signoff run signoff/pcd_top.toml -j 10 --record`` on the final database took 1 h 35 min::

    SIGNOFF FAIL pcd_top (not signed off): 16 passed; failed: gatesim, equiv, macros, levels; open: rtl, routing, power, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Equivalence with the synthesized netlist, the gate-level bench (22 items), the macro views and the port buffers now pass. gatesim, equiv and macros failed only because their pending rows from the first routed top had nothing left to cover, and the rows were removed. levels fails because the engine's own run fails on its 1.1 ps setup miss. The open items:

.. list-table::
   :header-rows: 1

   * - Group
     - First routed top (``2026-12-23-pcd_top-gds``)
     - This run
   * - slack
     - setup -151.6 ps, 882 endpoints; hold -91.8 ps at FF; ``rst_n`` recovery -51.7 ps
     - setup -156.7 ps, 1,125 endpoints (TNS -55.1 ns); hold -97.1 ps at SS on 541 endpoints; recovery passes
   * - clocks
     - port skew 79.2 ps at SS
     - port skew 111.0 ps at SS (534 of 1,062 over); clock slew 159.1 ps at TT on 2 pins
   * - electrical
     - 1,683 pins over 150 ps at SS; 83 ports without buffer
     - 1,414 pins over at SS (worst 484.6 ps); every port buffered
   * - routing, lvs, drc
     - 6 markers, 1 short, 4 M6 bends
     - 2 markers, 1 short (``net68193``), 2 M6 bends
   * - rtl
     - 956 registers
     - 86 registers
   * - power, ir
     - workload failed
     - refused setting of the locked limits

The RTL match reports the 16 bits of ``u_dispatch.tag[1]`` as differing, while the final netlist holds ``tag[0][16]`` to ``tag[0][31]``, which the RTL reading lacks, so the dispatcher's tag array appears to be named differently by the two readings. Bits 16 and 18 of ``data_q`` in the 64 egress buffer entries and 6 dispatcher registers have no partner. This was not diagnosed further. The power and IR groups stop because the locked top limits give ``fakeram7_64x256`` a macro power of 3 mW, and at the top the SRAMs are inside the engines, so the command refuses the setting. That limit cannot serve a top whose SRAMs sit in a hardened block, and it stands in ``signoff/pending``.

Own checks on the routed top (``make checks CHECK_LEVELS=pcd_top``): scan shift through 37 chains (19,906 bits) and four-state after reset (56 edges) pass, SLVT 7.9%, hold buffers 6.51%, longest chain 474, widest channel 11.526 um, and the B0 exposure fails (4,991 nets and 3,703 endpoints against 3,229). ``make check-flat`` on this database gave, in func mode, setup -156.7 ps at SS, hold -97.1 ps at SS and -89.4 ps at FF, and across the engine boundary setup -103.7 ps at SS and hold -85.0 ps at SS and -73.8 ps at FF. In scan_shift mode (run on the same databases in the next session) it gave setup +704.9 ps at SS and +789.7 ps at FF, hold -57.4 ps at SS and -75.3 ps at FF, and across the engine boundary hold -40.5 ps at SS and -44.9 ps at FF. The shift mode's hold misses follow the same tree spread as those of func mode.
