pcd_top clock tree and routing, with the engine rebuilt, 2026-12-22
===================================================================

The build cache was empty again at the start of this run, so ``make`` rebuilt the engine from the scripts of commit 0254d0d, and then the top from the scripts of commit 3f4e2a7 (the scripts of 0254d0d with the func exception on ``scan_in`` in the top's constraints), all at 8 threads. Trials ran beside it at times, so the stage times are longer than on an idle machine.

Engine
------

The engine routed without a router violation. Routing took 1 h 50 min (28 GB), against 50 min in the previous build, while top trials shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Figures
   * - global route
     - -3.5
     - -15.6
     - +6.9
     - 
   * - final (``flow/finish.tcl``)
     - -13.4
     - -113.5
     - +3.9
     - 65,706 cells, 9,780.5 um2, hold buffers 4.21% of cell area
   * - whole ``signoff``
     - -13.3
     - -112
     - +3.9
     - SIGNOFF OPEN: slack, electrical, mutants

Sign-off's lines::

    fail setup/func/SS: -0.013346 ns (at least 0), in_data[55] to u_in.pin_data[55]_reg/D; 15 of 25310 endpoints miss, by 0.1122 ns in all
    fail slew/func/SS: 16 pins over; worst scan_out[5] 0.2722 ns (at most 0.15), scan_out[0] 0.2158 ns (at most 0.15)
    fail all: 83.333 % (at least 85), 25 of 30 caught

The misses are the same kinds as in the two builds before: the input pins to their pin registers, the scan outputs' slew, and the five mutants that change nothing at the ports. The project's checks on this build (``make checks CHECK_LEVELS=pcd_engine``) all passed: scan shift through 27 chains on the routed netlist (13,851 bits), no unknown control output after reset, SLVT 4.3%, hold buffers 4.21%, longest chain 449 flops, utilization 53.68%, aspect 0.991, and the B0 exposure of 772 nets over 100 ps and 12 endpoints under 5 ps against 2,628 allowed.

Repair on the routed engine (trial)
-----------------------------------

A repair stage on the routed database was tried outside ``make``: extraction, ``repair_design``, ``repair_timing`` for setup and then hold, legalization of the changed cells only, and a detailed route of the touched nets. With the routed wires, ``repair_design`` fixed 22 slew misses with 8 buffers and 4 resized cells, and setup repair swapped the threshold voltage of 15 cells. Hold repair with the flow's 10 ps margin then found 634 endpoints under the margin and added 570 hold buffers, which is too many for a repair after routing. The detailed route of the 1,184 touched nets had not finished its first pass after 90 minutes on a shared machine and was stopped. A second trial without the hold margin changed 27 cells (8 buffers, 4 resized, 15 swapped to a faster threshold voltage) and 54 nets, and its detailed route was killed by the kernel for want of memory (27 GB) while the top's routing and a CI run shared the machine. Neither trial gave routed figures, so the stage is not part of the flow.

Top clock tree
--------------

The first clock tree run stopped in its setup repair after 40 minutes: 346 endpoints missed func setup, the worst by 131 ps, on paths from ``scan_in`` ports to engine ``scan_in`` pins across the die::

    50.0  903.1 ^ input external delay
     7.2  910.3 ^ scan_in[213] (in)
    ...
     2.0 1526.0 ^ u_engine_7/scan_in[24] (pcd_engine)
               -131.3   slack (VIOLATED)

Inside the spine, the kit's Liberty checks SI only while SE is high, but the engine's timing view carries its ``scan_in`` checks without that condition. Setup from ``scan_in`` is therefore dropped in func (commit 3f4e2a7), with its proof in the target check ``scan_in loads other than SI``. The top was placed again with it (placement WNS +59.6 ps, 59,850 cells) and its clock tree took 38 min 46 s:

.. list-table::
   :header-rows: 1

   * - Corner
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - SS
     - -28.6
     - -184.5
     - -91.5
   * - FF
     - +114.6
     - 0
     - -69.1

The setup misses are the enables of the egress stage's clock gates from ``egrJ_ready``, as in run ``2026-12-22-pcd_top-cts``, and ingress pin registers. Hold repair found 9,588 endpoints under its margin, inserted 322 buffers and stopped (``RSZ-0064``). The worst hold paths are scan hops into the ingress buffers' entries, from registers that the port-skew step gave early branches of their own (``clkport_196``, 608 ps at SS) to entries clocked about 90 ps later. The 67 early port groups could not reach their target (for example ``clkport_0`` at 780.8 ps for 694.8 ps at SS with no delay buffer left to remove), so the port registers stand late of the mean.

.. image:: 2026-12-22-pcd_top-route.png

The picture is this placement (``make images``). The spine's logic fills its middle and the six channels, and leaves both ends of the spine nearly empty.

The scan shift simulation on this placement passed through all 37 spine chains (longest 474 flops), and the four-state simulation found no unknown control output after reset.

Top routing
-----------

The routing stage (``flow/route.tcl``) started on the clock tree database at 21:57 and was still in its global route, with congestion iterations up to 100 and no overflow report written yet, when it was stopped at 01:31, after 3 h 34 min on one thread. It produced no figures. The floorplan and scan changes of commit 2926d6a, judged in run ``2026-12-22-pcd_top-crossing``, were made while it ran, and the next clock tree and routing runs are on them.

