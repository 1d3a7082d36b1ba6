Top with egress relays in the channels, floorplan to global route, 2026-12-26
=============================================================================

On the extracted route of run ``2026-12-26-pcd_top-egress-spread`` the worst setup class was the egress read path, from a port buffer's read select in the spine to the stage registers under the north pins: -197.7 ps at SS on 965 endpoints. This run fixes the route of that path in the floorplan and rebuilds the top from its floorplan, with the tie cells of 34780a7 and the clock gate move of this session.

Cause
-----

The worst path of that sign-off run spent 520 ps of its 862 ps between the read multiplexer in the spine and the stage register, in a chain of twelve repair buffers, one of which took 164 ps. Placed positions of one bit of that kind on the same scripts (``g_egress[1]``, bit 208, whose pin stands 76 um east of the port's channel)::

    read multiplexer (_37455_ .. _37462_)      667.3  221.7   spine, 106 um east of the channel
    repair buffer wire68850                    638.4  255.4   top edge of the spine
    repair buffer wire68849                    565.4  361.0   in the channel
    repair buffer wire67959                    638.0  434.2   north band
    channel between u_engine_2 and u_engine_3  555.5 .. 567.0

Placement reads wire length as if the engines were not there, so it puts each multiplexer below its bit's pin, up to 120 um beside the channel through which every bit of the port must cross. The net then runs along the spine to the channel, up the channel, and back out along the band.

Fix
---

``flow/egress_relay.tcl`` (``TOP_EGRESS_RELAY = 1``, 8efaaf7) gives each of the 258 crossing nets of each port (256 data bits, ``head_last`` and ``head_first``) two buffers fixed inside its channel, one in the rows at the spine's end and one at the band's end, in the order of the pins::

    Egress relays: port 0, 258 bits in 37 rows at the spine's end and 37 at the band's
    Egress relays: port 1, 258 bits in 37 rows at the spine's end and 37 at the band's
    Egress relays: 1032 buffers fixed at the ends of the two outer channels

The first build inserted the two buffers in the wrong order, because ``insert_buffer -net`` puts the new buffer at the driver's end of the net. Each bit then crossed the channel three times, and placement missed setup by 506.3 ps (TNS -313.5 ns). The script now inserts the spine's relay first.

Runs
----

Both builds ran ``make`` from the floorplan on the synthesized netlist and engine views of run ``2026-12-25-boundary-hold-reset``, side by side with the routed repair of run ``2026-12-26-pcd_top-routed-balance``. The build without relays has the tie cells and the clock gate move and was stopped in its clock tree stage once the relays had shown their placement. Placement is not repeatable across thread counts: the same scripts at 7 threads gave -72.9 ps in run ``2026-12-26-pcd_top-egress-spread``.

.. list-table::
   :header-rows: 1

   * - Top, scripts of bd54e23
     - without relays (as ``TOP_EGRESS_RELAY = 0``), 8 threads
     - with relays, 6 threads
   * - placement, setup at SS, WNS and TNS
     - -139.7 ps, -6.02 ns
     - -62.0 ps, -0.197 ns
   * - worst placement path
     - ``g_egress[1].u_port.read_select[6]_reg`` to ``u_stage.pin_data[208]_reg``
     - ``g_ingress[2].u_port.pin_credit_reg`` to ``ing2_credit``
   * - cells placed, cell area
     - 61,786, 11,250.1 um2
     - 61,484, 11,228.5 um2
   * - clock tree stage, setup at SS, hold at SS and FF
     - stopped
     - -5.7 ps, -28.9 and -53.9 ps (12 clock gates moved beside their trees)

With the relays the read multiplexers stand next to the spine's end of the channel (the relay of bit 208 is driven from a repair buffer 36 um east of it), the read select fans out in 171 ps instead of 404 ps at placement, and the crossing is a straight channel wire with one repair buffer half way up. The worst placement paths are now the ingress credit outputs, whose flops sit away from their pins (-62.0, -51.8 and -32.2 ps against the 282 ps budget on an ideal clock).

Global route
------------

The global route stage (scripts of bd54e23, 6 threads, 46 min, 6.0 GB)::

    Figure grt_overflow_first: 3
    Figure grt_overflow: 4
    Figure grt_wns_SS_ps: -243.0
    Figure grt_tns_SS_ps: -202943.8
    Figure grt_whs_FF_ps: -164.1
    Clock balance: round 0, target 787.7 ps at SS, 23 chains changed, overflow 4
    Clock balance: round 1, target 811.7 ps at SS, 20 chains changed, overflow 4
    Clock balance: round 2, target 825.7 ps at SS, 15 chains changed, overflow 4
    Figure grt_balance_wns_SS_ps: -227.6
    Figure grt_balance_tns_SS_ps: -72329.2
    Figure grt_balance_whs_SS_ps: -118.3
    Figure grt_balance_whs_FF_ps: -172.7

The relays cost no overflow: 3 at the first route against 15 without them. The stage's repair, on placement estimates while overflow remains, ended at -0.013 ps of setup in its own reading, so the global routes' -243.0 ps is again what those estimates do not see. The balance rounds took the registers' mean from 787.7 to 825.7 ps at SS, and the worst classes on the balanced routes (the classes probe of run ``2026-12-26-pcd_top-egress-spread`` on this database) were all across the engine boundary::

    max SS    125  -201.8  u_ingress_xbar.g_slice[*] -> u_engine_3/in_data[*]
    max SS    122  -197.5  u_ingress_xbar.g_slice[*] -> u_engine_7/in_data[*]
    max SS     34  -172.2  u_dispatch -> u_engine_7/cfg_data[*]
    max SS    628  -135.1  g_egress[*].u_port -> g_egress[*].u_port.u_stage
    min FF    403  -172.7  u_engine_1/egr_data[*] -> u_egress_xbar.g_port[*].g_side[0]
    min FF     93  -146.0  u_engine_5/egr_data[*] -> u_egress_xbar.g_port[*].g_side[0]

Both directions fail, so the engines' registers are early against the spine's. The balance moves the spine's regions and leaves and leaves the engines' branches as the clock tree stage set them. A probe with the procedure that now does both (``balance_block_branches`` in ``flow/clock_edit.tcl``) read the engines' registers 45.4 to 127.8 ps before the registers' mean (836.5 ps at SS, 593.3 ps at FF) over the two corners, and would add 3 to 7 delay buffers to each branch. The global route stage's balance (e031091) and the routed repair's (ab858a1) now move them. This run's detailed route started from the database without that move, so its routed repair will make it.

The egress read class still misses by 135.1 ps on the global routes, against -166.0 ps before the relays (run ``2026-12-26-pcd_top-egress-spread``).

Not yet run
-----------

The detailed route (``make`` at 6 threads) had not ended when this record was written, and the routed repair, extraction and sign-off of this floorplan have not run.
