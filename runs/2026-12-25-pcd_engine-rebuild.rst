Engine rebuild with the two-slot Chase unit, 2026-12-25
=======================================================

The engine was rebuilt from synthesis by ``make`` at 8 threads with the RTL of 4ccc02f (the third flip slot removed), the abstract that obstructs M1 to M6 over the whole outline (803b0e7) and the flow of this session. The first detailed route was killed by the kernel at 23 GB, when a route of the top's clock nets and a B0 trial ran beside it::

    make: *** [flow/backend.mk:83: build/pcd_engine/5_route.odb] Error 137
    Out of memory: Killed process 15172 (openroad.bin) total-vm:23675204kB, anon-rss:23188204kB

The second ran alone with the top's global route beside it and finished in 59 min 47 s at a peak of 24.3 GB, with no violation.

.. list-table::
   :header-rows: 1

   * - Engine
     - Before (``2026-12-24-pcd_engine-repair``)
     - This rebuild
   * - cells and flops after synthesis
     - 50,389 and 12,102
     - 50,081 and 12,041
   * - core, die
     - 172.3 x 173.9 um, 174.474 x 176.04 um
     - die 174.042 x 176.04 um (30,638 um2, goal at most 31,000)
   * - placement: utilization, WNS at SS, hold
     - 
     - 50.47%, +18.3 ps, +3.3 ps
   * - global route: overflow, WNS at SS, hold at FF
     - 0, 
     - 0, +0.4 ps, +9.7 ps
   * - detailed route: violations, time, peak memory
     - 0
     - 0, 59 min 47 s, 24.3 GB
   * - extracted, before the repair stage: setup at SS, hold at SS and FF
     - -0.9 ps, +4.0 ps (FF)
     - +15.1 ps, +12.3 ps and -4.8 ps

The repair stage on the extracted routes then met a hold miss for the first time. With only its setup swaps, it passed the miss to the resizer, which added one hold buffer, and the detailed route of the two changed nets stopped the session on an untouched flop, as it had on the earlier engine::

    Routed repair: hold20045, new to HB4xp67_ASAP7_75t_R 23382 25380
    [ERROR DRT-1231] Pin u_mem.g_macro\[3\].read_register\[110\]_reg/SI does not have access point

The stage now first swaps cells of the worst hold path at FF to a slower Vt, in place, keeping a swap only when hold gains and setup at SS stays above its 5 ps margin, so that a miss of this size needs no new cell and no detailed route. Run by hand on a copy of this routed database and its parasitics (4 threads), it took 54 s and made one swap::

    Routed repair: u_columns.accumulator[0][271]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -4.8 to 1.2 ps
    Routed repair: Vt swaps in place, wires kept, stage took 54 s

Setup at SS stays above the stage's 5 ps margin by its rule, against +21.0 ps on the engine before this session's changes; the exact figure after the swap was not printed. The final stage, GDS, views and sign-off were not run on this rebuild.

What failed or is open
----------------------

``make`` was started again to finish the engine through the new repair stage. It found the clock tree stage's inputs changed, since the first build had stamped that stage from the scripts as they stood before this session's clock tree commit, and ran it again. The clock tree that came out differed from the one the routes were built on, so ``make`` went on to route again, and that run was stopped, because it could not end within this session. The build folder therefore holds a clock tree database that is newer than its routed database, and the next ``make`` rebuilds the engine from its global route. The engine's placement was also held back from ``make`` (``-o``) after the placement script changed for the top only, so whether the engine's placement repeats exactly with the new script is not yet shown.
