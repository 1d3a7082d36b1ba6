pcd_top clock tree trials, 2026-12-21
=====================================

These runs built the top's clock tree on the placement of run ``2026-12-21-pcd_top-stage`` (WNS +11.0 ps), first with views of the engine written from its global-routed database, then with the routed engine's views. None of them went on to routing, because every tree left the spine's gated registers hundreds of picoseconds apart.

Stock tree with the engines on it
---------------------------------

With the engines' clock pins on the net, the builder put the engines and all 88 clock gates of the spine on one macro tree, clustered four at a time within 343 um, and balanced it against the register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 96 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 343.1 um.
     345.94 1116.54 latency
             770.60 skew
    [INFO RSZ-0046] Found 13968 endpoints with hold violations.

Engines held off the tree
-------------------------

``flow/cts.tcl`` now holds the engines' clock pins off the tree, hangs each on the earliest branch that leads by the engine's insertion delay at FF (171.7 ps, from the engine's clock report), and ``flow/cts_blocks.tcl`` adds delay buffers at the earlier root until the engines' leaves and the spine registers agree. That part worked::

    Clock tree: u_engine_5 on clknet_leaf_16_clk after 1 tries, 182.4 ps before the flops at FF
    Clock tree: block leaves at 498.4 ps, registers at 522.5 ps at FF
    Clock tree: block leaves at 527.5 ps, registers at 522.5 ps at FF
    Clock tree: 2 rounds of delay buffers to balance the blocks

The clock gates still form a macro tree of their own, and clustering them like registers (``TOP_MACRO_CLUSTERING = 10 50``) did not help. The spread stayed at 780 ps at SS, always led by the same gated branch::

    1143.23 source latency g_egress[1].u_port.g_entry[8].data_q[157]_reg/CLK ^
    -597.72 target latency g_egress[1].u_port.g_entry[9].data_q[157]_reg/CLK ^
     363.21 1143.51 latency
             780.31 skew

Diagnosis
---------

The egress port buffers are not in the spine. Their 16 entries of 258 registers each lie between the spine's collection stage and the output stages fixed at the north edge, so each entry's gated clock net covers about 146 x 141 um, up the channels between the top-row engines (see ``2026-12-21-pcd_top-stage.png``). The gated tree of ``g_egress[1].u_port.g_entry[8]`` has an average sink wire of 265 um. The register tree of the spine is deep as well, with a mean arrival of 522 ps at FF.

Next
----

* Keep each egress port buffer and its head select in the spine, under its channel, so that only the head beat crosses to the output stage. A register at the head in the spine would do it, but needs a fourth stage entry and takes the spine to 18,547 flops, over 37 chains of 500, so the top's chain count would rise to 38.
* Build the top's tree as a trunk along the spine with the gated branches hung locally, and judge it at FF before hold repair.
