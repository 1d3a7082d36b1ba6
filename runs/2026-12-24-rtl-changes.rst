RTL changes after freeze, 2026-12-24
====================================

Three RTL changes were made after RTL freeze, each for a reason from a report, a review or a sign-off check. None changes what is seen at the ports, and the bench, equivalence of the synthesized netlists and the four-state simulation pass on each. The rebuilt databases that carry them are recorded in the runs that follow.

Reset distribution (5d39d47, 11137db)
-------------------------------------

The routed top of run ``2026-12-24-pcd_top-rebuild`` missed setup by 156.7 ps at SS on a path from the reset synchroniser to an egress stage::

    Startpoint: u_reset_sync.rst_sync_n_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_egress[0].u_port.u_stage.retry_sent_reg (rising edge-triggered flip-flop clocked by core_clk)

One flop reset the whole spine within a cycle, across about 750 um, and synthesis had merged the eight engine reset flops into one. The synchroniser now drives only 19 registered copies (``pcd_reset_copy``): one for each engine, each ingress port, the dispatcher, each crossbar, and each egress port's buffer and output stage. A copy is cleared at once by the synchroniser's output and set one edge later, so every region still enters reset on the first edge after ``rst_n`` falls. It leaves reset one edge later than before, and the ingress port's startup count was shortened by one edge, so the credits are still launched by edges 16 to 23. The copies carry a ``keep`` on their process, because ``opt_merge`` folded identical flops back into one, and the synthesized netlist holds 19 separate ones.

The change was reviewed against the requirements and the plan before any build (rows L1 and L2 of the design review page). The review found no failing case and listed four weaknesses: the copies' recovery is not yet timed on a routed database, no script places the copies, 21 flops now sit outside the scan chains instead of 2, and ``rst_n`` falling is timed through the asynchronous clears only to within one edge, as before.

.. list-table::
   :header-rows: 1

   * - Top, RTL
     - Before
     - After
   * - reset flops driven by the synchroniser
     - 1 (engines merged), plus the whole spine's synchronous reset logic
     - 19 copies
   * - flops outside the scan chains
     - 2
     - 21
   * - bench, 14 items
     - pass, 346.4 Gb/s
     - pass, 342.5 Gb/s (the dispatcher's every-other-cycle phase moved by the later release)
   * - credits after ``rst_n`` rises (four-state simulation)
     - edges 16 to 23
     - edges 16 to 23

Dispatcher registers that the RTL match left unpaired (a3fc6fb)
---------------------------------------------------------------

Sign-off's ``rtl`` check left 86 of 17,549 top registers unpaired on that database. There were three causes. The tag table was an unpacked array, read as a memory whose eight write ports synthesis widened into two 64-bit words, so tag 1 appeared as ``tag[0][31:16]`` (16 bits "differing", 16 without a partner, and the four registers that compare tag 1). The status queue registered constant fields, whose constant-one bits 16 and 18 synthesis removed while the RTL reading kept them, so the 64 egress buffer bits that they feed could not be paired. The drain bit ``action_seen[p][1]`` always equals ``status_seen[p]``, and ``opt_merge`` kept one name for both. The tag table is now packed, only the tag and the reason are registered, and ``status_seen`` is gone. On the new synthesized netlist the check pairs 17,548 of 17,548 registers. That was run on a database written from the synthesized netlist, not on a routed one, so the pending row stays until a routed top confirms it.

Third flip slot of the Chase unit (4ccc02f, 707337d)
----------------------------------------------------

A review of the engine found that the Chase unit and the column fold carried a third flip slot that no row can use. Only failing rows (syndrome not 0, parity 0) reach the unit. A single-flip pattern then has odd parity and adds one error position, which differs from the flip, and a valid pair adds none, so the winner flips exactly two bits. The slot, the row parity input and the ranking of three were removed. The old and new Chase units gave equal results on 100,000 random failing rows at each of 8, 16 and 32 positions.

.. list-table::
   :header-rows: 1

   * - Engine
     - Before
     - After
   * - cells and flops after synthesis, 8 positions
     - 50,389 and 12,102
     - 50,081 and 12,041
   * - mutants caught, all and control
     - 25 of 30 and 18 of 20
     - 26 of 30 (86.7%) and 18 of 20
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - engine bench, 14 items
     - pass
     - pass, 346.4 Gb/s

The Chase unit test now drives failing rows only, so its odd-parity rows and the pair-win checks are gone. The same review noted more logic that no legal row uses and that was left in place: the single-flip cancel path, the ``result_corrected`` flag (every result is a correction), fold buffer entry 2, and the ten pair patterns and the empty pattern, which never win on a failing row. The pair patterns are part of the specified 16 test patterns, so removing them is a question for the specification, not for the RTL.
