Integration notes
=================

Fennimore-PCD is the soft-retry product-code decoder of the SSD controller. You receive it as one hardened block, ``pcd_top``, which holds a spine and eight placements of one hardened decode engine, ``pcd_engine`` (``u_engine_0`` to ``u_engine_7``). It runs on one clock, ``clk``, at 1.125 GHz in the ASAP7 kit. You place it behind the four channel-controller ports and in front of the buffer manager. What the ports carry, and when, is specified in *Interface*. This page tells you how to place, power, clock, reset and constrain the block with the files of the hand-off.

Revisions
---------

Two revisions ship. Both have the same RTL function, pins, outline, floorplan, macros and clock tree topology, and both contain the same engine master in all eight places. They differ in the timing margins to which they are built and signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum transition
     - 150 ps
     - 100 ps
   * - Setup uncertainty, periods, port budgets
     - as specified
     - as A0
   * - Constraints
     - ``constraints/pcd_engine.sdc``, ``constraints/pcd_top.sdc``
     - ``constraints/pcd_engine_b0.sdc``, ``constraints/pcd_top_b0.sdc``
   * - Built by
     - ``make all``, into ``build/pcd_engine`` and ``build/pcd_top``
     - ``make engine-b0`` and ``make top-b0``, into ``build/pcd_engine_b0`` and ``build/pcd_top_b0``
   * - Netlist
     - the routed design
     - an ECO on the routed A0 database, which adds, resizes or moves at most 4% of each level's instances and is proved equivalent to the A0 netlist

Use A0 where your characterization allows the base margins, and B0 where it asks for the raised hold uncertainty and the tighter transition limit. Because the pins and the outline are the same, you can swap one revision for the other without changing your floorplan or routing to the block. The README's table of targets against results states which revision has been signed off and which items are still open.

Hand-off files
--------------

``make handoff`` builds every view of both revisions and copies them into ``build/handoff/REV/NAME/``, where REV is ``a0`` or ``b0`` and NAME is ``pcd_engine`` or ``pcd_top``. ``make signoff`` ends with the same step. Netlists, GDS and SPEF are built products and are never committed, so you build them from the repository at the revision's commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``NAME.gds``
     - layout, the top's with the engine's layout in it
   * - ``NAME.lef``
     - abstract with the outline, the signal and supply pins, and obstructions over the whole outline on every metal layer that the level uses (M1 to M6 for the engine, M1 to M9 for the top)
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing model at each corner
   * - ``NAME.v``
     - routed netlist without fill and tap cells
   * - ``NAME.spef``
     - extracted parasitics of the level's own nets, for every corner
   * - ``NAME_func.sdc``, ``NAME_scan_shift.sdc``
     - constraints of each mode as plain SDC

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. Setup and hold are signed off at SS and FF in both modes.

Each Liberty file is written from the routed database in a session that loads only its own corner, because with several corners loaded every view takes the slow clock-to-output and hides hold. The top's model reads the engine's model of the same corner and revision. The models are written without drivers on the inputs, so you apply your own. The clock-to-output, setup and hold arcs count from the ``clk`` pin and therefore include the block's clock insertion delay. ``scan_en`` is not held in the models, so you can time both modes through them. The SRAMs inside the engine have a typical view only, which the constraints derate by 10% at every corner, so figures through an SRAM are estimates.

The SPEF is written once for each level. The kit's extraction rules hold a single model, so there is no separate extraction for the slow and fast corners, and you read the same file at SS, TT and FF. The top's SPEF holds the top's nets only. To time the top flat, read the engine's netlist with the top's, and annotate each ``u_engine_N`` with the engine's SPEF (``read_spef -path u_engine_N``).

The top's netlist names ``pcd_engine`` as a cell. Its contents are the engine's netlist of the same revision.

Each SDC holds the constraints of one mode, written from the routed database with the slow and fast corners loaded, and read back on the netlist in OpenSTA without a message. Times are in ps, capacitances in fF. ``scan_en`` is held by case analysis at 0 in ``func`` and at 1 in ``scan_shift``. The port delays name a reference pin, the clock pin of the register nearest the mean clock arrival, so the SDC applies to this netlist and not to another build.

Outline and pins
----------------

The top is a rectangle of 751.14 x 443.34 um (run ``2026-12-26-pcd_top-egress-spread``). Its core is inset by 1.08 um on every side. Two rows of four engines stand around a horizontal spine, 10 um in from the edges, with channels of 11.5 um between the engines. The top row (``u_engine_0`` to ``u_engine_3``, orientation R0) starts at y = 257.05 um and the bottom row (``u_engine_4`` to ``u_engine_7``, MX) at y = 10 um, so the spine lies between y = 186.04 and 257.05 um. The engine is 174.15 x 176.04 um. Every signal pin is 0.4 um deep from the die edge.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``ing0_*``
     - south
     - M5
     - x = 184.668 to 195.084
   * - ``ing1_*``
     - south
     - M5
     - x = 370.332 to 380.748, around ``clk`` and ``rst_n``
   * - ``ing2_*``
     - south
     - M3
     - x = 370.305 to 380.709
   * - ``ing3_*``
     - south
     - M5
     - x = 555.996 to 566.364
   * - ``clk``, ``rst_n``
     - south
     - M5
     - x = 375.516 and 375.564
   * - ``egr0_*``
     - north
     - M3
     - x = 69.921 to 308.997, ``egr0_valid``, ``egr0_last`` and ``egr0_ready`` in the middle
   * - ``egr1_*``
     - north
     - M3
     - x = 441.225 to 680.265, ``egr1_valid``, ``egr1_last`` and ``egr1_ready`` in the middle
   * - ``scan_en``, ``scan_in[252:0]``
     - west
     - M4
     - y = 186.156 (``scan_en``), then 186.396 to 246.876
   * - ``scan_out[252:0]``
     - east
     - M4
     - y = 186.156 to 246.636
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - straps over the full core height, below

Each ingress port faces one of the three channels between the bottom-row engines, so you route its wires to that mouth. Each egress port's pins spread over 240 um of the north edge, centred on one of the outer channels between the top-row engines, in bit order with the control pins in the middle. The positions follow from the top's floorplan script and its settings. The top routes its signals on M1 to M7 and carries only power on M8 and M9. Its abstract obstructs every metal layer over the whole outline, so you route nothing across the block and land only your supply grid on its M9 straps.

Inside the block the engine's pins are all on its spine face (the south edge of its master, on M5), from x = 3.08 to 170.96 um, and its supply pins are its M6 straps. You need these only if you place the engine yourself.

Power
-----

The block's supply pins are its M9 straps: 36 for ``VSS`` and 36 for ``VDD``, each 1.6 um wide and running the full height of the core. The ``VSS`` straps are centred at x = 11.397 + 20.6276k um and the ``VDD`` straps 3.2 um east of them (k = 0 to 35). The M8 straps below them run east to west at the same width, 21 of each, with ``VSS`` centred at y = 11.875 + 20.647k um and ``VDD`` 3.2 um north of them. Both pitches divide the engines' pitch, so every engine sees the same straps. You must drop your grid onto every M9 strap, because sign-off feeds each supply at all of its M9 straps, and the block's own IR-drop figures assume that.

The static IR-drop budget of the block is 3% of the supply per rail, counted from the M9 straps down. It is shared out between the two levels, since their drops add: 1.0% inside each engine, from the engine's M6 straps to its cells and SRAMs, and 2.0% in the top's grid, from the M9 straps to the spine's cells and the engines' straps. The drop in your own grid above the M9 straps is not part of it. Each SRAM is taken as drawing 3 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block power, each engine at its own run's 43.72 mW
     - 401.23 mW
     - ``2026-12-24-pcd_top-rebuild``
   * - Engine static IR drop
     - 0.50% of its 1.0%
     - ``2026-12-24-pcd_top-rebuild``
   * - Top static IR drop, on the detailed route before its timing repair
     - 0.89% on VDD and 1.25% on VSS of its 2.0%
     - ``2026-12-26-rebuild``

Clock
-----

``clk`` enters at the south edge in the centre channel, between ``u_engine_5`` and ``u_engine_6``. Drive it at 888.8 ps in ``func`` and at 5.0 ns (200 MHz) or slower while scan shifts. The constraints assume a ``BUFx4_ASAP7_75t_R`` driving the pin and 27 ps of setup uncertainty. Inside the block a fixed structure of repeaters runs from the pin up the centre channel and along the spine and the two bands, and the engines' branches are balanced so that their internal registers meet the spine's.

Every port budget counts from the mean clock arrival at the block's registers, not from the pin. Your partner flops must therefore be clocked as late as the block's registers, that is at the block's pin time plus its insertion delay, or you lose the difference from the budgets. The insertion delay of a build is in ``clock_report.txt`` of its final run (``build/pcd_top/clock_report.txt``), on the line ``registers CORNER min ... max ... mean ...``, whose mean is the figure to balance to. The last routed top (run ``2026-12-24-pcd_top-rebuild``, with the earlier tap tree) gave a mean of 703.4 ps at SS and 464.1 ps at FF. The rebuilt top with the present repeater structure has been measured only at its clock tree stage, at 601.1 ps at SS (run ``2026-12-25-pcd_top-spine``). Take the figure from the report of the build that you integrate, not from these runs.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and reaches only the two-flop synchroniser ``pcd_reset_sync`` in the spine, from which registered copies reset every region and engine. You can assert and release it at any time relative to ``clk``. Hold it low for at least 8 cycles of ``clk``. The constraints bound the path inside the block from the pin to the synchroniser to one clock period (888.8 ps), and so is the assertion from the pin through the clears of the synchroniser and the copies to the registers that drive ``ingK_credit`` and ``egrJ_valid``. Every other register is bound to 8 periods, and none of these paths has a hold check. OpenSTA times through a clear pin only with ``sta_preset_clear_arcs_enabled`` set, so the hand-off SDC of the top sets it, and your own timing of the block must set it too. With it set, the timer also starts paths at the synchroniser's clock pin that fall through the copies' clears. Those cannot occur, because the synchroniser's output never falls on a clock edge once the block has been reset, so the same SDC leaves them out and keeps the copies' recovery checks.

``rst_n`` is also the reset of the block's link partners. Reset the four channel controllers and the buffer manager with the same signal, so that a controller clears its credit count and the buffer manager drops any open egress packet while the block is in reset. From the second rising edge of ``clk`` after ``rst_n`` falls, the block holds every ``ingK_credit`` and ``egrJ_valid`` low. The link partners are in reset by then and discard any credit or egress beat that the block shows before that edge. The ingress ports hand out their 8 initial credits as pulses only after ``rst_n`` has been high for 16 edges of ``clk``, so a controller may send from the cycle after its first credit arrives. The exact edges are given in *Interface*, section *Reset*.

Port budgets
------------

The budgets below are the time outside the block, counted from the mean clock arrival at the block's registers. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded by 10 fF. The functional ports keep their budgets in ``scan_shift``, whose period is 5.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func``
     - ``scan_shift``
   * - ``ingK_valid``, ``ingK_last``, ``ingK_data[127:0]`` (K = 0 to 3)
     - input delay 580 ps, minimum 0
     - as ``func``
   * - ``ingK_credit``
     - output delay 580 ps, minimum 0
     - as ``func``
   * - ``egrJ_ready`` (J = 0, 1)
     - input delay 400 ps, minimum 0
     - as ``func``
   * - ``egrJ_valid``, ``egrJ_last``, ``egrJ_data[255:0]``
     - output delay 400 ps, minimum 0
     - as ``func``
   * - ``scan_en``, ``scan_in[252:0]``
     - input delay 50 ps, and no setup check from ``scan_in``
     - input delay 2.5 ns, minimum 0
   * - ``scan_out[252:0]``
     - false path
     - output delay 2.5 ns, minimum 0
   * - ``rst_n``
     - at most 888.8 ps from the pin to the synchroniser, no hold check
     - as ``func``

The 580 ps ingress budgets assume that the channel controllers drive the ingress pins straight from their deskew read muxes and sample the credits straight into their arbiters, which leaves the block 282 ps from pin to first flop. ``egrJ_ready`` acts in the cycle in which it arrives, so the buffer manager must drive it from a flop close to the north edge. The scan inputs carry nothing in ``func``. Their nominal 50 ps only keeps the first flop of each chain constrained, and the functional setup check from them is dropped because their flops capture them only while ``scan_en`` is high.

Scan
----

The block has 253 scan chains of at most 500 flops each. Chains 0 to 215 run inside the engines, where engine E owns chains 27E to 27E+26, and chains 216 to 252 run in the spine. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. Hold ``scan_en`` low in functional operation and high to shift, and shift at 200 MHz or slower. Only the synchroniser's two flops and the 19 registered reset copies stand outside the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Longest chain (run ``2026-12-24-pcd_top-rebuild``)
   * - each engine
     - 27
     - 449 flops
   * - spine
     - 37
     - 474 flops
