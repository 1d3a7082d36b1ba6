pcd_top nets across the engines, 2026-12-22
============================================

The top was placed by ``make top-place`` at commit 0254d0d (density 0.40, no channel blockages, 8 threads) with the placed engine's abstract, and judged by global routing outside ``make`` with the routing stage's layers and adjustments. These trials found why the overflow stood in columns over the engines, tried two floorplan changes against it, and ran the congestion iterations to the end on the kept placement.

Cause
-----

One pass of global routing left 4,659 overflows. 3,255 of them lay in gcells of capacity 0, and only 16 nets made them, each about 300 in a line over an engine::

    violation type: Vertical congestion
        srcs: net:net66987
        comment: capacity:0 usage:1 overflow:1
        bbox = (292.9800, 71.2500) - (293.5500, 71.8200) on Layer -

Global routing gives no capacity over an engine instance on any layer, M7 included, although the engine's abstract obstructs only M1 to M6. The raw M7 capacity was 2,083,361 against about 8.8 million for the whole die, the same share as M6. Removing the M7 straps, the engines' placement halos, or the engine's M6 obstruction in a scratch session changed none of the layers' capacities, so the router takes the whole instance as blocked. A net whose pins stand on two sides of an engine therefore overflows along its whole length, whatever layer it is assigned.

The 16 nets were of three kinds, traced back to their drivers on the placed database:

- QN inverters of ingress pin registers and repair buffers in the 10 um band under the bottom engines, driving buffers in the spine straight above (for example ``_36285_`` at x 262.7, y 1.6, under ``u_engine_5``).
- Groups of the scan enable tree that mix spine registers with registers of the north band (``scan_en_tree_0_459``, 344 overflows over ``u_engine_1``).
- Scan chain nets between a spine register and a register in the south band or a channel.

Trials
------

Both trials changed ``flow/floorplan_top.tcl`` and placed again at 8 threads:

.. list-table:: One pass of global routing
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Of it at capacity 0 (nets)
     - WNS (ps)
   * - kept: 10 um band under the bottom engines, ports spread over the three channels in order
     - 4,659
     - 3,255 (16)
     - +4.5
   * - blockages over the south band except 40 um at each channel mouth
     - detailed placement failed (DPL-0036, 14 cells)
     - -
     - -
   * - no band under the bottom engines (they stand their keep-out above the core edge)
     - 6,994
     - 5,479 (33)
     - -66.0
   * - no band, and each ingress and egress port on the tracks of one channel
     - 10,449
     - 7,560 (65)
     - -
   * - south band blocked but at the channel mouths, with its taps removed and a wider legalization search, and scan enable groups kept apart by band (scripts of 3f4e2a7)
     - 6,449
     - 4,573 (24)
     - -7.6
   * - as the last, and each ingress port on the tracks of one channel
     - 4,273
     - 3,052 (19)
     - -59.1
   * - as the last, each egress port on one outer channel, and scan chains turned at the middle of the spine (kept, commit 2926d6a)
     - 2,513
     - 1,089 (35, 614 of them the ideal clock net)
     - +5.6

Without the south band, the nets of ingress ports 1 and 2, whose pins spread over two channels, ran straight across the engine between those channels (``g_ingress[1].u_port.pin_data_q[7]_reg`` in the west channel and its QN inverter in the centre channel). Giving each port the tracks of one channel removed those, but more scan enable groups and repair buffer chains in the north band crossed the top engines, and the ideal clock net added 614. The last trial kept the band open for routing and closed it to cells, which let the legalizer (``detailed_placement -max_displacement {300 200}``) move the band's cells to the mouths, and it dealt the scan enable groups of the bands apart from the spine's. The crossing nets then ran across the bottom engines between channels, again from ports whose pins spread over two channels. With the ingress ports on one channel each, the crossing nets left were the top's own scan chains, which started at the south end of their strips, in the channel mouths, while their ports stand on the west edge along the spine, so ``repair_design`` buffered a line from the port straight across an engine. The last trial also gave each egress port one outer channel and turned every top chain at the middle of the spine (south along the west half of its strip, north along the east half, and back to the spine), so that it starts and ends beside its ports. One routing pass then left 2,513 overflows at +5.6 ps. Of the 1,089 at capacity 0, 614 are the ideal clock net, which the clock tree replaces, and one net makes 307. That set of changes is kept (commit 2926d6a). The trials ran outside ``make`` from copies of the scripts at 8 threads, and the kept set, placed again from the committed scripts in one more trial, gave 2,591 overflows at +6.9 ps.

.. image:: 2026-12-22-pcd_top-crossing.png

The picture is the kept set placed from the committed scripts (``flow/image.py`` on the trial's DEF). The spine's logic now also fills the centre of the spine's east half, where the two ingress ports of the centre channel and egress port 1 meet, and the band under the bottom engines holds cells only at the channel mouths.

Global routing to the end
-------------------------

With 50 congestion iterations on the kept placement, global routing detoured the crossing nets and ended without overflow after 17 extra iterations, in 27 min 12 s::

    Total         12063026       2768530           22.95%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:27:12

Setup at the slow corner on those routes was -1,311.6 ps (TNS -18,271.9 ps), since each detoured net is hundreds of um long and unbuffered. The routing stage repairs slew and setup after its global route, but its buffers are placed along Steiner trees that also ignore the engines.

Outcome and what is unchecked
-----------------------------

The clock tree and routing stages of run ``2026-12-22-pcd_top-route`` ran on the earlier floorplan, before these changes. Commit 2926d6a carries the kept set into ``make``; its clock tree, routing and the remaining spine overflow of about 1,400 in the middle of the spine are not yet judged. The repair buffers that the placement puts along Steiner lines still ignore the engines. The reason the router blocks M7 over an instance was found only by these measurements, not in the router's documentation or source.
