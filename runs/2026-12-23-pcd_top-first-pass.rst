Top first pass through routing, 2026-12-23
==========================================

``make top-gds top-final`` built the top at 8 threads on the engine that ``make`` had built from the scripts of 303c4ac, with the routing stage of fcb7426 and the wire estimate of 060e776 (the stage file then differed from 060e776 in a comment only). The run reached detailed routing. The machine was then replaced, which stopped the run and lost its build folder, so it has no detailed route, GDS or sign-off figures. Its figures below come from the stage logs read while it ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS, FF (ps)
     - Figures
   * - placement
     - +39.6
     - 0
     - -5.6 (ideal clock)
     - 60,219 cells (39,406 without buffers), 17,527 flops, 79.09%, 12 min
   * - clock tree, placement parasitics
     - -14.6
     - -83.0
     - -28.9, -55.1
     - 27 min 31 s, 1,619 hold buffers, ``RSZ-0064``
   * - routing stage, global route after repair
     - -164.7
     - -46,586
     - -107.7, -125.4
     - first global route 419 overflows, 0 after the incremental route; FF setup +103.6 ps

The clock tree stage set the engine clock blocks to 277.1 ps at FF and put 1,062 port registers in 307 early and 172 late groups, after which they stood from -26.4 to +9.9 ps of the mean at SS and from -16.4 to +25.8 ps at FF. Its worst setup path ran from ``u_engine_0`` into the dispatcher's ``held[6]`` register, and its worst hold path ended at ``g_ingress[1].u_port.pin_data_q[79]_reg``.

The routing stage's first global route left 419 overflows, 331 of them in two places: the north band above the top-row engines (x about 150 um and 500 to 550 um), and the spine between y = 150 and 200 um at x about 200 to 250 um and 350 to 400 um. The repairs on placement estimates then gave::

    [INFO RSZ-0038] Inserted 934 buffers in 720 nets.
    [INFO RSZ-0094] Found 83 endpoints with setup violations.
    [INFO RSZ-0046] Found 1160 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair inserted no buffer, because the setup slack of the failing paths was about zero. The incremental global route then ended without overflow.

Port reference without wires
----------------------------

The port budgets count from the register nearest the mean clock arrival, which the constraints choose when they are read. The routing stage read them before any wire was estimated. A probe on the clock tree database showed that the register chosen that way stands 20 ps after the mean at SS and 11 ps at FF once the tree's wires are estimated, while the clock tree stage's choice stands at the mean. The two stages therefore repaired the port paths against references up to 20 ps apart. Commit 060e776 estimates the tree's wires on M5 before the routing stage reads its constraints, as the clock tree stage does.

Paths on global-route estimates
-------------------------------

A probe ran global routing again on the top's global-route database of the run before (``2026-12-23-pcd_top-signoff``, engine of 39c7f9b), timed it on the routed estimates and read the worst paths:

- Ingress buffer read multiplexer, -190.8 ps at SS. ``g_ingress[3].u_port.read_pointer[1]_reg`` drives 11 loads (139 ps), then an inverter, a NAND2 and a chain of five repair buffers to an OA222 in front of ``beat_data``. The buffer entries are spread too far for one read pointer register.
- Egress entry data from the egress crossbar's valid register (-130 ps) and engine input data (-137 ps).
- Reset recovery from ``rst_n`` into ``u_reset_sync``, -48 ps. The input's ``set_max_delay -ignore_clock_latency`` still counts the clock latency of the reference register that the input delay names, so this path is timed against about 670 ps of latency that it does not have.

Hold on the same estimates missed on register-to-register paths between ingress and egress entries (-60 to -70 ps): the clock nets detour in the congested spine, which raises their skew beyond what the clock tree stage saw.

Input-pin squeeze
-----------------

The top's insertion delay is about 670 ps at SS and 431 ps at FF. A port's input delay counts from the reference register, and the 5% early and late derates act on the clock path that the reference register and the pin register do not share, with no pessimism removal for a port delay. That costs about 43 ps of hold at FF and 67 ps of setup at SS on every pin register. The pin register of ``ing1_data[79]`` stands +4 ps at SS and +24 ps at FF from the mean, on the leaf buffer ``clkbuf_leaf_243_clk_regs`` at (375.6, 6.2) with a long input wire, so it misses hold at FF. The port-skew step balances its groups at SS only.

Ideas that follow from this and were not tried: balance the port groups at both corners, tap each group's delay from the latest early-enough point of the tree so that its pad chain stays short, and fix the pin registers beside their pins.

Not run
-------

The detailed route, final stage, GDS, whole ``signoff`` run, flat timing and the project's checks on the routed top. The next run builds both levels again from a clean build folder.
