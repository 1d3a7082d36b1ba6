pcd_top clock tree, 2026-12-22
==============================

These runs rebuilt the top's clock tree on the placement of run ``2026-12-21-pcd_top-stage`` with the routed engine's views of run ``2026-12-21-pcd_engine-route``. Arrivals are rise arrivals at register clock pins with placement parasitics, taken one corner at a time. The figures of the earlier record ``2026-12-21-pcd_top-cts`` came from ``report_clock_skew``, which there set the latest SS arrival against the earliest FF one, so its 780 ps overstated the spread at any one corner.

Clock gates split by location
-----------------------------

Synthesis gives one clock gate to each enable, and 79 of the spine's 87 gates drive registers spread over more than 50 um (an egress buffer entry's 258 registers cover the spine and a channel). ``flow/clock_gate_split.tcl`` now copies each such gate, so that every copy drives at most 64 registers within 50 um, and buffers the enable nets that reach the copies::

    Clock gates: 79 of 87 split into groups of at most 64 sinks and 50.0 um, 822 copies added

The first split left each gate at its first group, which for a gate fixed in the north band meant a 320 ps tree below the gate, and the enables of the copies were left unbuffered (478 ps slew at a clock gate's enable). Both were fixed before the next trial.

Hardened blocks on branches of their own
----------------------------------------

Hung on taps of the register tree, the engines' clock pins led the spine registers by 46 to 187 ps at FF against the 171.7 ps that the routed engine needs, because taps near the engines at the ends of the spine were late and their long wires loaded the clock port's net (81.7 fF, 273 ps slew at SS)::

    Clock tree: u_engine_4 on clk after 1 tries, 45.7 ps before the flops at FF

``flow/cts_blocks.tcl`` now drives the engines from a buffer at the clock pin, through a trunk up the centre channel to the middle of the spine and a chain along the spine to each column of engines, and delays each engine's driver until its pin leads the register mean by the engine's insertion delay.

Port registers
--------------

Sign-off holds every register on a port path to within 5% of the period (44 ps) of the mean arrival at each corner. After the tree the ingress input flops were up to 120 ps late at SS, the credit flops 121 ps and the egress stage's control registers 95 ps. Setup repair could not recover that time, and hold repair stopped on the ingress input flops at -135 ps, so the run was stopped. ``flow/cts_ports.tcl`` now gives each group of port registers on one leaf a driver of its own, fed from its leaf when early and through a buffer at an earlier tap when late, and delays it to the mean at SS. Balanced at FF, those branches came out 63 ps early at SS, since they carry more wire than the tree's.

.. list-table:: Spread of register arrivals, placement parasitics
   :header-rows: 1

   * - Trial
     - All registers, SS (ps)
     - All registers, FF (ps)
     - Port registers from the mean, SS (ps)
   * - gates split
     - 791 to 954
     - 517 to 627
     - -
   * - gates split, each gate on its nearest group, enables buffered
     - 740 to 921
     - 481 to 589
     - -
   * - blocks on their own branches
     - 579 to 759
     - 367 to 506
     - -38 to +121
   * - port registers balanced at SS (on the tree above)
     - -
     - -
     - -19 to +34 (FF -11 to +35)

The clock tree stage
--------------------

``make top-cts`` then built the tree with these steps (22 min, commit efc7498, on the placement of 35ceeb3 and the engine views of 0445fd0)::

    Clock gates: 79 of 87 split into groups of at most 64 sinks and 50.0 um, 822 copies added
    Clock tree: registers at 435.7 ps at FF after 2 delay buffers at the root, the latest block pin at 261.6 ps
    Clock tree: 1062 port registers of 17527, 188 early and 128 late groups at SS
    Clock tree: port registers from -22.4 to 35.1 ps of the mean at SS
    Clock tree: registers from -43.6 to 51.3 ps of the mean at SS
    Clock tree: port registers from -11.4 to 34.1 ps of the mean at FF
    Clock tree: registers from -30.0 to 43.0 ps of the mean at FF

``2026-12-22-pcd_top-cts.png`` shows the database after this stage: the spine's cells, now with the clock gate copies, clock buffers and hold cells, packed between the centre channels and filling the six channels, and the spine's west and east ends still empty. Each engine's pin came within 4 ps of its target of 264.0 ps at FF. Repair then left these misses, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS, TNS
     - -20.5 ps, -69.8 ps
     - +130.6 ps, 0
   * - Hold WNS
     - -37.5 ps
     - -49.2 ps

The setup misses are the enables of the egress stage's clock gates, which take ``egrJ_ready`` (400 ps of input delay) and are clocked before the stage's registers. The hold misses are the ingress input flops: their budget counts from a register at the mean, whose clock path differs from theirs by 76 ps at FF once the 5% derates are applied, and the three ``BUFx2`` hold cells that fit the 100 ps of setup slack at SS give only 38 ps at FF. Hold repair stopped with ``RSZ-0064`` after 1,229 hold cells.

Global routing
--------------

``make top-route`` ran global routing for 36 minutes without finishing its congestion iterations and was stopped. A trial with one congestion iteration on the same database (``global_route -congestion_iterations 1 -allow_congestion``) took 2 minutes and left 10,113 overflows::

    M2             1496125        564538           37.73%             5 /  1 / 3169
    M4             2248516        765959           34.07%             6 /  1 / 3983
    M5             2145114        420980           19.63%             1 /  9 / 1180
    M7             1556041         52602            3.38%             0 /  2 / 14

.. list-table:: Overflow by location (25 um rows, 50 um columns, largest cells)
   :header-rows: 1

   * - Row (y, um)
     - x 150 to 200
     - x 200 to 250
     - x 300 to 350
     - x 350 to 400
     - x 500 to 550
   * - 225 to 250, spine under the top engines
     - 402
     - 288
     - 1,109
     - 1,034
     - 2,088
   * - 175 to 200, spine over the bottom engines
     - 7,422
     - 2,125
     - 2,074
     - 1,566
     - 1,087

Nine tenths of the overflow lies in the spine's two rows along the engines' pin faces, and most of it is horizontal. M7, which could carry part of it, is 3% used.

The same one-iteration trial on databases from before the clock tree separates the causes. These trials read no SDC, so every net may use M2 to M7:

.. list-table:: Overflow after one global routing iteration
   :header-rows: 1

   * - Database
     - Overflow
     - Setup WNS at placement, SS
   * - placement of 35ceeb3 (density 0.60, timing-driven)
     - 4,938
     - +11.0 ps
   * - the same floorplan placed at density 0.45
     - 6,485
     - -28.8 ps
   * - the same floorplan placed routability-driven at 0.60
     - 5,104
     - +7.0 ps
   * - clock tree stage of this record
     - 10,113
     - -
   * - clock tree stage, clock nets allowed on M2 and M3 as well
     - 10,016
     - -

Spreading the placement made it worse, and the clock tree stage doubled it. In the bin of 50 x 25 um at x = 150 to 200 um and y = 175 to 200 um, which holds the largest overflow after the tree (7,422), the tree stage added 490 hold cells, 111 clock gate copies and 78 dummy loads of the tree builder to 636 registers and 345 placement buffers. The hold cells sit on the ingress input paths of ``ing0``, whose flops the tree clocks late at FF (see above). Before the tree, the largest overflow (964) lay at the centre channel's mouth into the spine.

A further trial on the tree of the third row above stopped each group's delay buffers at the FF mean as well as at the SS mean. It changed little: the ingress input flops stayed at -30 to +36 ps of the mean at SS and -7 to +35 ps at FF, since the late ones are late at both corners. Their groups at the south channel mouths find no tap of the tree that is early enough within reach, so they keep part of their lateness after four rounds of moving taps. That change was not kept.

Next
----

* Give the ingress input flops at the south channel mouths branches of their own from the clock pin, as the engines have, delayed to the mean or a little before it where their setup slack allows, so that their inputs need few hold cells.
* Keep the clock gate copies, dummy loads and hold cells out of the channel mouths, or give those mouths more room.
* Route the top only once global routing converges, then run its whole sign-off and the flat timing.
