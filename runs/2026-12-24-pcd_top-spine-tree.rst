Top clock structure along the spine, 2026-12-24
===============================================

The routed top of run ``2026-12-24-pcd_top-rebuild`` spread the spine's registers over 303.7 ps at SS, against -40.2 to +55.4 ps at its clock tree stage. The tree there was the builder's own over the whole die, and a skew step then moved every late group of port registers onto a tap of an earlier branch. The long tap wires ran side by side at minimum spacing and coupled. The tap scheme is replaced by a fixed structure (``flow/cts_spine.tcl``, commit ab4f185):

- a root buffer beside ``clk`` at the south centre, and a trunk of repeaters (``BUFx16f``, at most 100 um apart) up the centre channel to the middle of the spine and on up the upper centre channel to the north band;
- for each region (south band, spine, north band) a binary repeater tree along its centre line, in which each node drives two children a quarter of its span away, so every leaf lies the same wire length and number of buffers from the region's root (16 leaves about 47 um apart along the spine, 4 along each band);
- each clock gate hung on the nearest leaf of its region, and each leaf's free registers on a driver of their own beside it, moved to the middle of their sinks;
- the builder's leaf clusters and gated trees below, with the builder's buffers on the trunk's own nets taken off again;
- delay buffers at the region roots, then at the leaves and free drivers, up to the latest mean arrival at SS;
- double width and spacing on the structure's own nets from M4 to M7 (the nets of ``clkspine_*`` and ``clkblock_*`` drivers), set at global routing when ``TOP_CLOCK_TRUNK_SPACING`` is 1. It is 0, because the rule still sent the router into a loop (run ``2026-12-25-pcd_top-spine``).

The engines keep their own branches from the root (``flow/cts_blocks.tcl``), whose pins lead the registers by the engine's insertion delay.

Trials
------

Each trial ran the clock tree stage by hand on the placed database of run ``2026-12-24-pcd_top-rebuild`` (with the south band's placement blockages removed, so that the band tree could be legalized), with the repaired engine's views, at 4 threads. The spread is that of every top register's clock arrival at SS on placement estimates after the stage's balancing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean arrival at SS
     - Spread at SS
     - What it showed
   * - A, builder left on every net of the structure
     - about 780 ps
     - not measured
     - the builder grew a tree of its own on each two-load trunk net, about 240 ps of extra buffers
   * - B, builder told to build only below the leaves and gates
     - about 540 ps (regions)
     - 471 to 713 ps
     - gated trees are not balanced against the free registers of their leaf; one leaf's driver was copied by the builder's long-wire repair ahead of its delays
   * - C, builder told to build only below the leaves
     - about 720 ps
     - 454 to 954 ps
     - the gated trees below the leaves were not built as trees
   * - D, builder over the whole clock, its trunk buffers taken off again
     - 549 to 576 ps (regions, leaves)
     - 526 to 740 ps
     - leaves balanced within about 30 ps, but inside a leaf the free registers came 60 to 120 ps before the gated trees
   * - E, as D with a free driver for each leaf (the stage as committed)
     - about 650 ps
     - 620 to 719 ps
     - free and gated groups within about 20 ps of each other; the widest groups are the band's free registers at the three channel mouths of the old floorplan (680 to 719 ps), and without them the spread is 620 to 691 ps

Trial E's figures by leaf, from ``4_1_tree.odb`` of the trial::

    leaf clkspine_spine_0_1_0_0/gated n  3069 min  639.5 max  691.1 mean  651.6
    leaf clkspine_spine_0_1_1_1/free  n   386 min  642.0 max  650.1 mean  646.1
    leaf clkspine_spine_1_0_1_1/gated n  2152 min  620.0 max  645.6 mean  632.2
    leaf clkspine_south_0_1_free/free n   225 min  679.1 max  718.9 mean  697.9

What is open
------------

The spread inside a gated group is still up to 50 ps, from the builder's own trees under the gates. The structure was judged here on placement estimates only. Its routed spread, and the engines' alignment and the port registers' offsets from the mean, are measured on the rebuilt top with the new floorplan, in that run's record. The delay buffers of the balancing come from one round of rough steps (first unit 30 ps), which left regions up to 23 ps apart before the leaf step took them up.
