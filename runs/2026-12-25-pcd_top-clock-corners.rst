Top clock tree balanced over both corners, 2026-12-25
=====================================================

The spine clock structure of run ``2026-12-25-pcd_top-spine`` left three faults at the clock tree stage: the engines' leaves were balanced at FF alone and came out late at SS, the ingress pin registers were late at FF, and a few clock gates of each leaf stood well before or after the rest. These trials ran ``flow/cts.tcl`` by hand at 4 threads on the rebuilt top's placement of 6c2ea28 with the engine views from before the flip slot removal, as in that run, and each was measured with the clock report of the same commit, so the columns compare. They are trials of the scripts, not builds of record.

Measurement
-----------

The clock report compared each port register's and each engine pin's late arrival with the registers' mean of early and late arrivals. Sign-off takes every register at the mean of its early and late arrival (``at_mean_arrival``), so the report carried half the 5% derate on one side only, about 30 ps at SS. It now takes the mean arrival throughout, adds the spread of those means over the registers, and prints the worst clock pin slew of each corner, TT included. Read again this way, the trial of run ``2026-12-25-pcd_top-spine`` has its port registers within 21.6 ps at SS and 40.3 ps at FF (not 60.3 and 68.3 ps) and its engines' leaves 52 to 67 ps late at SS and 9 to 15 ps late at FF.

Causes and fixes
----------------

Engines. ``flow/cts_blocks.tcl`` gave each engine pin a lead of the engine's own insertion delay at FF. The engine's tree grows by 62% from FF to SS and the spine's trees by about 45%, so leaves balanced at FF were late at SS. The lead is now the mean of the engine's SS and FF insertion delays, the engine pins and registers are timed on the mean of both corners, and the derates are left off while this is done, because the late arrivals alone put the leaves about 11 ps late. The delay buffers in front of each engine's driver start from a guess of 30 ps each, since at 15 ps four engines overshot by 17 to 24 ps.

Port registers. A leaf driver was moved onto its group of registers, which left one unbuffered wire of up to 190 um from the tree node, 131.7 ps at FF in the worst ingress path::

    131.71  356.49 ^ clkspine_south_1_0/Y (BUFx16f_ASAP7_75t_SL)
     37.69  394.18 ^ clkspine_south_1_0_free/Y (BUFx16f_ASAP7_75t_SL)
    ...
    -51.75   slack (VIOLATED)      g_ingress[2].u_port.pin_data_q[89]_reg, hold at FF

Wire delay hardly changes between the corners, so these registers, balanced at SS, were late at FF. A driver within half a repeater step of its group still moves onto it. A farther one keeps its place and reaches the group through repeaters 100 um apart, ending in a buffer that takes the sinks.

Clock gates. Below each leaf, gate groups spread from 539 to 645 ps at SS, most within 580 to 620 ps. Gates more than 10 ps before their leaf's mean are now delayed to it (44 to 49 gates), and gates more than 15 ps after it are hung one level higher in the builder's tree, where that brings them nearer (9 of 15).

Results
-------

Clock tree stage, mean arrivals, the clock report of 89cc29e and later:

.. list-table::
   :header-rows: 1

   * - Top, clock tree stage
     - ``2026-12-25-pcd_top-spine``
     - engines on both corners, early gates padded
     - and far groups reached by repeaters
     - and late gates lifted (kept)
   * - register spread, SS and FF
     - 107.9 ps, 78.5 ps
     - 
     - 81.0 ps, 46.5 ps
     - 63.9 ps, 51.7 ps
   * - port registers off the mean, SS and FF (bound 44.4 ps)
     - 21.6 ps, 40.3 ps
     - 21.0 ps, 39.9 ps
     - 23.7 ps, 29.2 ps
     - 23.2 ps, 28.9 ps
   * - engines' leaves against the mean, SS
     - +52 to +67 ps
     - +31 to +67 ps
     - +6 to +27 ps
     - +6 to +27 ps
   * - engines' leaves against the mean, FF
     - +9 to +15 ps
     - -3 to +13 ps
     - -20 to -10 ps
     - -20 to -10 ps
   * - setup at SS, WNS and TNS
     - -8.7 ps, -58.3 ps
     - -9.7 ps, -86.6 ps
     - -9.9 ps, -40.6 ps
     - -9.4 ps, -58.5 ps
   * - hold at FF
     - -49.5 ps
     - -51.8 ps
     - -18.1 ps
     - -31.7 ps
   * - clock slew, SS
     - 41.9 ps
     - 41.9 ps
     - 41.8 ps
     - 41.8 ps

The second column's engines were still balanced on late arrivals and overshot, which the two later columns correct. The worst hold at FF in the last column is a scan shift path from an egress entry on a spine leaf to one on a north band leaf (``g_egress[1].u_port.g_entry[10].data_q[45]_reg`` to ``g_entry[5]``), which the hold repair at global route sees again. The spread is on the clock tree stage's estimates; the target of 60 ps applies to the routed tree, which these trials did not route. The engines' placement of their delay buffers is coarse: two engines stop 13 ps short of their target, since one more buffer would overshoot. The rebuilt top of record is built by ``make`` with these scripts on the final views of the rebuilt engine.

Repeaters at 50 um
------------------

Run ``2026-12-25-pcd_top-route`` then showed the spine's upper tree nodes slow on global-route parasitics. A further trial on the rebuilt top's placement with the final engine views set ``CLOCK_REPEAT_UM`` to 50, so that no node of the structure drives more than about 100 um of wire. At the clock tree stage it gives a spread of 62.7 ps at SS and 40.7 ps at FF, port registers within 20.1 ps and 14.2 ps, engines +13 to +24 ps at SS and -16 to -1 ps at FF, setup -9.2 ps (TNS -36.9 ps) and hold -18.1 ps at FF, for 51 ps more insertion delay at SS (683.8 ps mean). Its global route (4 threads, 33 min) ends with no overflow at -169.6 ps of setup at SS (TNS -41.1 ns) and -69.9 ps of hold at FF, against -153.8 ps, -45.0 ns and -61.3 ps at 100 um. The worst path again launches from a spine register clocked 142 ps after the north band's capturing register (798.0 ps against 656.4 ps), so the spine's lag does not come from the upper nodes' wire alone. The spine's clock nets run through the congested spine, where the global router detours them, while the trunk to the north band runs up the open centre channel, and the clock tree stage balanced the regions on straight-line estimates. The setting stays at 100 um. The structure must be balanced on its own routed wires: a route of the clock nets ahead of the signal nets, with the regions' and leaves' delay buffers set on that route's parasitics.

