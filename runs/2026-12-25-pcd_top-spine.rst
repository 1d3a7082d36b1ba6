Top rebuilt with the reset copies and the spine clock structure, 2026-12-25
=========================================================================

The top was synthesized, floorplanned and placed by ``make`` at 8 threads with the RTL of this session (reset copies, dispatcher naming), the engines' grid halo of 0.5 um, the channel-mouth plan with the south band's taps kept, and the engine's early abstract of the rebuilt engine. Its clock tree stage and global route were then run by hand at 4 threads on the views of the engine from before the flip slot removal, because the rebuilt engine's final views were not ready (run ``2026-12-25-pcd_engine-rebuild``). The engine's pins and outline are the same in both, apart from its width (174.042 um against 174.474 um), so this is a trial of the top's own changes, not a build of record.

Placement
---------

The reset copies remove the old worst path, from the synchroniser across the spine:

.. list-table::
   :header-rows: 1

   * - Top placement at SS
     - ``2026-12-24-pcd_top-rebuild``
     - This run (6c2ea28)
   * - WNS, TNS
     - -4.9 ps, -4.9 ps
     - +42.0 ps, 0
   * - hold (ideal clock)
     - 30.7 ps
     - 23.0 ps
   * - die
     - 752.436 x 435.78 um
     - 750.708 x 435.78 um (327,143 um2, goal at most 335,000)

Clock tree stage
----------------

``flow/cts.tcl`` with the spine structure (``TOP_CLOCK_STRUCTURE = spine``)::

    Clock tree: 532 sinks in the south band, 1907 in the spine and 159 in the north band, on 4, 16 and 4 leaves
    Clock tree: 86 cells of the builder taken off the trunk
    Clock tree: registers at 443.4 ps at FF after 3 delay buffers at the root, the latest block pin at 259.4 ps
    Clock report: registers SS min 501.9 max 692.6 mean 601.1 skew 190.7
    Clock report: ports SS count 1062 worst 60.3 at g_ingress\[2\].u_port.pin_data_q\[36\]_reg
    Clock report: ports FF count 1062 worst 68.3 at g_ingress\[2\].u_port.pin_data_q\[36\]_reg
    Clock report: engine SS u_engine_2 pin 405.8 leaves 690.3 against_spine 89.2
    Clock report: engine FF u_engine_2 pin 267.7 leaves 443.5 against_spine 27.8

The clock report's spread takes each register's early arrival for its minimum and late arrival for its maximum, so it carries the 5% derate on both sides. On late arrivals alone the registers span 577 to 693 ps at SS, most groups within 617 to 692 ps.

.. list-table::
   :header-rows: 1

   * - Top, clock tree stage
     - ``2026-12-24-pcd_top-rebuild`` views of the repaired engine (``2026-12-24-pcd_engine-repair``)
     - This run
   * - setup at SS, WNS and TNS
     - -31.8 ps, -864.3 ps
     - -8.7 ps, -58.3 ps
   * - hold at SS and FF
     - -3.5 ps, -33.5 ps
     - +11.4 ps, -49.5 ps
   * - hold buffers
     - 
     - 628
   * - port registers' worst offset from the mean, SS and FF
     - -16.3 to +21.8 ps (SS)
     - 60.3 ps, 68.3 ps (bound 44.4 ps)
   * - engines' leaves against the spine's mean, SS and FF
     - 
     - +73.7 to +89.6 ps, +23.3 to +30.2 ps

The engines' branches are balanced at FF, where their leaves lie within 30 ps of the spine's mean. At SS they come 74 to 90 ps late, because the engine's own tree grows by 62% from FF to SS and the top's trunk of strong SLVT buffers by 44%. Balancing at one corner cannot hold both within 30 ps, so the branches must be set between the corners (for example, so that the two offsets are equal and opposite), which was not done here.

Global route
------------

``flow/route.tcl`` with M8 at zero capacity and the double width and spacing rule on the structure's 214 nets (``CLOCK_TRUNK_SPACING=1``) went the same way as the rule on every trunk-like clock net in run ``2026-12-24-pcd_top-rebuild``: after its 15 congestion iterations the router dropped the rule from one net and started its iterations again, 46 minutes in::

    [INFO GRT-0102] Start extra iteration 14/15
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_egress\[0\].u_port.g_entry\[7\].entry_clk
    [INFO GRT-0102] Start extra iteration 1/15

That run was stopped, and the rule stays off (``TOP_CLOCK_TRUNK_SPACING = 0``). The net it dropped is one of the builder's, below a gate, so the selection of the structure's nets also caught a net that it should not have. The global route without the rule was started again at 8 threads. It was still in its first route's congestion iterations after 45 minutes, beside a CI run, and did not end within this session, so the rebuilt top has no global-route figures yet.
