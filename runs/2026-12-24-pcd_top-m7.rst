Top routing resources over the engines and the band replan, 2026-12-24
=====================================================================

The top's global router saw no capacity over any engine, M7 included, although the engines stop at M6. OpenROAD's global router extends a block's obstructions onto the routing's top layer wherever they reach the layer below it, so with M7 as the top layer every engine blocked M7 as well. All figures here are from the placed and clock tree databases of run ``2026-12-24-pcd_top-rebuild`` and of a replanned placement, run by hand at 4 threads.

M8 at zero capacity
-------------------

The top's global routing now runs up to M8 with M8's capacity adjusted to zero, clock nets on M4 and above as before, and detailed routing held to M7 (``TOP_GRT_TOP_LAYER = M8``, commits 93363c9 and 48a8ab0; the detailed router refuses ``-top_routing_layer`` with DRT-0510, so ``set_routing_layers`` holds it). The router's resource table and its guides::

    M7         Vertical      2083361       1606775          22.88%     (M7 on top)
    M7         Vertical      4570061       3469037          24.09%     (M8 on top at zero)
    M8         Horizontal    6212367             0          100.00%

.. list-table::
   :header-rows: 1

   * - Global route of the top
     - M7 on top
     - M8 on top at zero
   * - M7 resources, original and derated
     - 2,083,361 and 1,606,775
     - 4,502,835 and 3,415,789
   * - free M7 tracks over ``u_engine_2`` (of 836,836 on its 305 x 308 gcells)
     - 7,790
     - 232,227
   * - guides on M8
     - none
     - 0
   * - M7 guides over an engine
     - 160 on 150 nets
     - 176 on 159 nets
   * - first route, overflow after 15 iterations (no constraints read, placement of the rebuild)
     - 997
     - 1,212

M7 opens over the engines, but the router hardly uses it: the overflow lies on the spine's horizontal layers (M4 660, M6 367 in the trial without constraints), and the nets between the bands and the spine still go through the channels.

Band replan
-----------

With M7 open, the pins were spread along the edges (each ingress port under its bottom engine, each egress port over two top engines), the ingress pin registers and egress stages were fixed in the bands at their own pins, and the band scan flops got chains of their own. It was worse at every stage:

.. list-table::
   :header-rows: 1

   * - Top, SS unless noted
     - Channel-mouth plan (``2026-12-24-pcd_top-rebuild`` views)
     - Band replan
   * - placement WNS, TNS
     - -4.9 ps, -4.9 ps
     - -99.9 ps, -2,362 ps
   * - clock tree stage WNS, TNS
     - -31.8 ps, -864.3 ps
     - -21.3 ps, -21.8 ps
   * - clock tree stage hold at SS and FF
     - -3.5 ps, -33.5 ps
     - -40.0 ps, -90.1 ps
   * - global route, first overflow and after repair
     - 863, 0
     - 1,087, 0
   * - global route WNS, TNS
     - -156.0 ps, -19.8 ns
     - -228.7 ps, -120.5 ns
   * - global route hold at FF
     - -57.3 ps
     - -155.9 ps

At placement the worst paths run from the egress read multiplexers in the spine to stage registers spread over two engines' width, which the placement estimate times at the average wire's 32 ohm/um rather than M7's 12.5. After global routing only 159 nets use M7 over the engines, so the band-to-spine nets presumably go around through the channels; that was not confirmed net by net. The replan was reverted (4ae8088), and the top keeps its channel-mouth plan. The south band keeps its taps, and placement now removes the band's blockages before it writes its database (1aaa01d), so that the clock tree's band repeaters can be legalized there.

The short over ``u_engine_2``
-----------------------------

The router's one short in run ``2026-12-24-pcd_top-rebuild`` is ``net68193``, a clock net between buffers in the channels on either side of ``u_engine_2``. It ran on M5 down the strip at x = 555.5 um, inside the engine's outline but east of its abstract's obstruction, and then on M6 across the engine at y = 289.23 um into the engine's VDD strap::

    NEW M5 ( 555516 289232 ) ( * 319212 )
    NEW M6 ( 380796 289232 ) ( 555516 * )

The engine's abstract obstructed M1 to M6 over its core only (x 1.08 to 173.394 um, y 0 to 174.983 um), not over its outline (174.474 x 176.04 um). ``flow/abstract.tcl`` now obstructs M1 to M6 over the whole outline, power straps included (803b0e7). The signal pins on the spine face were already under the old obstruction, and the three Liberty views are unchanged. Whether the router still crosses the obstruction on M6 is only known from the next detailed route.

Power grid rails
----------------

The engines' macro grid halo went from 1.0 to 0.5 um (5549eff, the cause is in the power and IR record of this session). Counted on the replan's floorplan, where the rails lie as in the channel-mouth plan:

.. list-table::
   :header-rows: 1

   * - Spine rail, via stacks and via shapes
     - halo 1.0 um
     - halo 0.5 um
   * - VDD rail at y = 187.11 um
     - 9 and 28
     - 139 and 418
   * - VSS rail at y = 248.40 um
     - 27 and 82
     - 139 and 418
   * - every other full spine rail (289)
     - 139 and 418
     - 139 and 418
   * - pdngen dropped-via warnings (PDN-0195)
     - 129
     - 0

Not run: a detailed route with the new layers, abstract or grid, and an IR drop run on the new grid.
