pcd_top clock tree and global routing, engine rebuilt, 2026-12-23
=================================================================

``make`` rebuilt the engine and then the top from the scripts of commit 39c7f9b, all at 8 threads. These are the scripts of 2926d6a with the routing stage of d827ab2 and, for the top's clock tree only, the clock net rule of 39c7f9b. The engine's placement scripts had changed while its code path had not, and its new placement still differed from the one before in about 2,600 cell positions, most by a site or a row, so its clock tree, routing and views were built again. Trials ran beside it, so the stage times are longer than on an idle machine.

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
     - +23.1
     - 0
     - -
     - 57,074 cells, 50.60%, 5 min 18 s
   * - clock tree
     - +0.5
     - 0
     - +9.9
     - 9 min 56 s
   * - global route
     - -10.1
     - -38.3
     - +6.4
     - no overflow
   * - detailed route, final
     - -21.4
     - -190.5
     - +2.5
     - 0 router violations, 65,728 cells, 9,783.2 um2, routing 1 h 57 min (26.9 GB) beside trials
   * - whole ``signoff``
     - -21.7
     - -195.8
     - +2.5
     - SIGNOFF OPEN: slack, electrical, mutants; 25 items pass

Sign-off's lines::

    fail setup/func/SS: -0.021749 ns (at least 0), in_data[75] to u_in.pin_data[75]_reg/D; 17 of 25310 endpoints miss, by 0.1958 ns in all
    fail slew/func/SS: 14 pins over; worst scan_out[5] 0.3019 ns (at most 0.15), scan_out[6] 0.2713 ns (at most 0.15)
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The misses are the same three kinds as in every engine build so far. The input-pin paths carry up to five hold buffers that the clock tree stage put in (``hold*`` cells, about 240 ps at SS), while sign-off still finds 63 ps of hold slack at FF on them, so the flow's hold view of these paths is about 60 ps more pessimistic than sign-off's. The scan outputs' chain-end buffers stand beside each chain's last flop, up to 127 um from the pin (``scan_chain_buffer_5`` at x = 46 um for a pin at x = 150 um), and the routed wire gives up to 302 ps at SS. Equivalence, LVS (7 of 7), DRC (0), the grid and IR drop (0.50%) pass, and the port skew is 24.7 ps. ``make checks CHECK_LEVELS=pcd_engine`` passed every item: scan shift through 27 chains on the routed netlist (13,851 bits), four-state (48 edges), SLVT 4.2%, hold buffers 4.24%, longest chain 449, utilization 53.69%, aspect 0.991, IR 0.50%, and the B0 exposure of 760 nets over 100 ps and 6 endpoints under 5 ps against 2,629 allowed.

Top clock tree
--------------

The top's clock tree stage took 27 min 30 s. After the tree the port-skew step put the port registers within -31.6 to +29.9 ps of the mean at SS, where the build of 3f4e2a7 had left 67 early groups short of their target.

.. list-table::
   :header-rows: 1

   * - Corner
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - SS
     - -14.5
     - -56.4
     - -51.6
   * - FF
     - +118.5
     - 0
     - -74.7

Hold repair found 7,843 endpoints under its margin and stopped with ``RSZ-0064`` after 656 buffers. The worst hold and setup paths are all ingress pin registers. Port 2's pin registers hang on one leaf buffer of 100.8 ps (``clkbuf_leaf_255_clk_regs``), 120 ps after the register that the budget counts from, so hold needs delay there that setup of the same paths cannot give. Port 1's pin register of bit 107 stands far enough from its pin that the placement's repair buffered the wire twice (``wire50033``, ``place67087``), and the path misses setup by 14.5 ps with three hold buffers on it. Both are placement faults of the pin registers, which must stand at their channel mouth.

Global routing of the top
-------------------------

The routing stage on the top's clock tree database of 3f4e2a7 had been stopped after 3 h 34 min in global routing (run ``2026-12-22-pcd_top-route``). With its standard output kept, a trial of the same stage showed why::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/100
    [INFO GRT-0102] Start extra iteration 2/100

Each congestion iteration took 1.5 to 3 minutes on the top's clock tree database, against seconds on the engine, so 100 of them could not end in under three hours. Commit d827ab2 stops the global route after 30 iterations, goes on with the overflow that remains (``-allow_congestion``, on the incremental routes too) and reports it as ``grt_overflow_first`` and ``grt_overflow``. The engine's first pass ends without overflow, so the change does not alter it.

The trials on the clock tree database found a second cause. The tree builder gives its upper levels a double-spacing rule (1,501 of the top's 6,054 clock nets), and when overflow is left after a round of congestion iterations, global routing drops that rule from one net and starts the round again::

    [INFO GRT-0102] Start extra iteration 14/15
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [INFO GRT-0102] Start extra iteration 1/15

With the rule kept, 15 iterations had run 38 times in 70 minutes without an end, while the same 15 iterations without it took 32 minutes and left 532 overflows. Commit 39c7f9b therefore sets every top clock net to the default rule at the end of the top's clock tree edits (``flow/cts_skew.tcl``), and the engine keeps the rule. The clock layers did not matter: with clock nets allowed down to M2, the iterations ran at the same pace as with M4.

Trials on the placement of 2926d6a (one pass unless stated, overflow summed over layers):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - At capacity 0
     - WNS at global route (ps)
     - Outcome
   * - kept placement (``TOP_PLACE_DENSITY`` 0.40), placement database
     - 2,570
     - 1,065 (614 the ideal clock net, 307 one long-wire buffer's net over an engine)
     - -2.9
     - kept
   * - routability-driven global placement
     - 10,371
     - 8,844
     - -13.5
     - rejected
   * - density 0.30
     - 9,889
     - 8,703
     - -56.2
     - rejected
   * - density 0.30 and 1,800 spine tracks
     - -
     - -
     - -
     - detailed placement failed (``DPL-0036``)
   * - CUGR (``-use_cugr``, 30 iterations) on the clock tree database
     - 91,656 (49,846 nets)
     - -
     - -4,931.1
     - rejected
   * - 15 iterations on the clock tree database, clock nets without their non-default rule
     - 532 (M4 272, M2 179, M6 58)
     - -
     - -148.8
     - 32 min

Spreading the spine's cells made the overflow worse, not better. With more room, scan enable groups and long-wire repair buffers straddled the engines (each such net gives about 300 overflows at capacity 0, since global routing has no layer over an engine), and the routability mode packed cells into the channels. The kept placement has only one such net. The remaining overflow sits in the spine between the west and centre channels, on M2 to M4, where the ingress slices of ports 0 to 2 meet the crossbar.

.. image:: 2026-12-23-pcd_top-route.png

The picture is the kept placement that ``make`` built (``make images``): the spine's logic fills its middle and the six channels, and the band under the bottom engines holds cells only at the three channel mouths.

Top routing stage
-----------------

The routing stage of ``make`` started at 06:01 on the clock tree database of 39c7f9b. Its global route ended after the 30 iterations that d827ab2 allows, at 07:46 (1 h 45 min), with 425 overflows (378 horizontal, 47 vertical), 120 of them at capacity 0 on 8 nets, the largest a delay net of the root (31) and two egress entry leaves (27 and 22):

.. list-table::
   :header-rows: 1

   * - Region (50 um bins)
     - Overflow
   * - north band, x = 500 to 600 um (above the east top-row engines)
     - 209
   * - spine, x = 200 to 300 um (east of the west channel)
     - 95
   * - spine, x = 350 to 400 um (the centre channel's mouth)
     - 98
   * - elsewhere
     - 23

The stage then went on to slew, setup and hold repair on the global routes and to detailed routing, which had not ended when this record was written, so the top has no routed figures, GDS, whole ``signoff`` run or flat timing from this run.

Engine scan outputs and repair
------------------------------

A third repair trial on the routed engine, without hold margin, changed 27 cells (8 buffers, resizes and threshold-voltage swaps) and 52 nets, and its detailed route then crashed::

    Error: checkConnectivity break, net cfg_data[12]
    Command terminated by signal 11

With placement parasitics on the engine's routed database, every scan output was already over the limit (up to 300 ps), although the placement and routing stages both run ``repair_design`` after the chains are stitched. ``repair_design`` leaves a net on a port alone, and the chain's end buffer stood beside the last flop. Commit fd7ec52 buffers each chain's end twice, at the last flop and beside the pin, so the wire across the block is an internal net. On the engine's placement this took the scan outputs from 17 pins over the limit (up to 334 ps) to none, with setup unchanged at +23.1 ps, and the scan shift simulation passed through all 27 chains (13,851 bits). The routed figures come with the next build, which places both levels again.

Not run
-------

The top's detailed route, final stage, GDS, whole ``signoff`` run, flat timing (``make check-flat``) and its checks on the routed netlist. The engine's input-pin setup misses are not fixed. On the engine's tree before repair (``4_1_tree.odb``, placement parasitics), ``in_data[75]`` misses hold at FF by 35.7 ps, because its pin register is clocked 57 ps after the register that the budget counts from, and it has 229 ps of setup slack at SS. The repair then put one ``HB4xp67`` and four ``BUFx2`` on it, about 240 ps at SS where about 90 would have met the 10 ps margin, and sign-off still finds 63 ps of hold slack there. Why the repair overshoots is not found; clocking the pin registers at the mean would remove the need.
