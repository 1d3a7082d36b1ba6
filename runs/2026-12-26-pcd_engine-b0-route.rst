Engine B0 detailed route, 2026-12-26
====================================

The B0 repair of run ``2026-12-25-boundary-hold-reset`` (1,410 changed cells, ``5_3_grt.odb``) was routed in detail by ``make engine-b0`` at 4 threads, beside the top's detailed route. The route's first try ran 2 h 26 min at 23.5 GB::

    [INFO DRT-0199]   Number of violations = 6178.
    [INFO DRT-0199]   Number of violations = 656.
    [ERROR DRT-1231] Pin u_pass.decode_word\[73\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_cfg.active\[392\]_reg/SE does not have access point

``flow/eco_route.sh`` unroutes the nets of the pins that a failed try names and tries again, but it took only the last pin named, so its second try would have stopped on ``u_pass.decode_word[73]_reg/SE`` after as long again. The second try was stopped, and the wrapper now takes every pin named (78a8881). A try with both pins' nets unrouted was started by hand with the same script and settings, and was stopped in its first iteration, 1 h 15 min in, to free the machine for CI and the top's floorplan trial, so there is still no B0 engine database, view or sign-off. The first try had reached only its third iteration after 2 h 26 min at 23.5 GB, so the route needs at least that long at 4 threads.
