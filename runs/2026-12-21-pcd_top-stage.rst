pcd_top egress output stage, 2026-12-21
=======================================

The top missed setup at placement by 148.5 ps (run ``2026-12-21-pcd_top-egress``), because ``egrJ_ready`` and the 256 output flops of each egress port both had to cross the 180 um between the spine buffer and the north pins in one cycle. These runs moved the pin register into a three-beat output stage (``pcd_egress_stage``) beside the pins and placed it there. Every run is ``make top-place`` at 4 threads on the placed engine's abstract.

Output stage, free placement
----------------------------

With the stage in the RTL but placed freely, the data outputs met their budget, and the worst paths ran from ``egr1_ready`` to the stage's small control registers, which the placer had left near the spine::

    Startpoint: egr1_ready (input port clocked by core_clk)
    Endpoint: g_egress[1].u_port.u_stage.packet_source[3]_reg
      400.00  400.00 v input external delay
       ...    (six buffers across the channel, 330 ps)
      872.93   data arrival time
      -34.16   slack (VIOLATED)

An inclusive placement region over the north band kept the stage cells there, but detailed placement then failed on 1,043 other cells that global placement had put in the band (DPL-0036), because the legaliser treats a region as a fence.

Fixed stage registers
---------------------

``flow/egress_stage_place.tcl`` now fixes the stage's 1,594 registers and clock gates in the band before global placement: each data register near the pin of its bit, and the control registers and clock gates near ``egrJ_ready``, in columns at half density. The first try failed the legality check on two taps, because the resizer had swapped two fixed flops for SDFHx4 in place. Each cell now reserves the widest size of its kind and a site on each side.

The next path was the read decision, from the one-hot head select through the header hold and the stage credits, then across to the stage::

    Startpoint: g_egress[0].u_port.read_select[0]_reg
    Endpoint: g_egress[0].u_port.u_stage.skid_count[0]_reg
      934.00   data arrival time
     -104.80   slack (VIOLATED)

``can_read`` is now a register, computed from a look-ahead at the next head entry, so ``read`` leaves the spine one gate after its registers. The bench runs cycle for cycle as before (4,993 cycles, 346.4 Gb/s).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - before the stage (``2026-12-21-pcd_top-egress``)
     - -148.5
     - -788.4
     - output flops to north pins
   * - stage, free placement
     - -34.2
     - -220.4
     - ``egr1_ready`` to stage controls
   * - stage in an inclusive region
     - -
     - -
     - detailed placement failed
   * - stage fixed, first try
     - -
     - -
     - two fixed flops resized over taps
   * - stage fixed
     - -104.8
     - -2,004.0
     - head select to stage controls
   * - stage fixed, registered read decision
     - +11.0
     - 0
     - reset synchroniser to a stage register

The last run has 59,414 cells (39,409 without buffers), 17,527 flops and 78.58% utilization of the spine's rows. The clock is ideal at placement, so hold (-5.7 ps) is not judged here.

Open
----

The spine now holds 17,523 scan flops in 37 chains, about 474 a chain, against the plan's 450 and the limit of 500.
