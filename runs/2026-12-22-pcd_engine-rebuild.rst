pcd_engine rebuild and whole sign-off, 2026-12-22
=================================================

The engine was built again from synthesis to GDS in ``build/r2`` (``make BUILD=build/r2``, 8 threads, commits 905ec70 to 4f2dced for the engine's steps) to clear three misses of the first whole run (``2026-12-21-pcd_engine-signoff``), and then signed off whole with ``signoff run signoff/pcd_engine.toml -D build=build/r2 -j 6``::

    SIGNOFF FAIL pcd_engine (not signed off): 23 passed; failed: rtl, slack, record; open: mutants, electrical

``rtl`` failed only because its pending row had nothing left to excuse, and ``record`` because the core grew. The row is gone and ``runs/signoff.csv`` was renewed from this build with ``--only placement,slack --record``.

Changes
-------

* Synthesis read unpacked arrays with ``--no-implicit-memories``, which flattened them into wide vectors, so 2,013 registers came out as ``fold_entry[N]`` or with generated names and the RTL check could not pair them. Arrays are now read as memories and mapped word by word, and the registers keep the RTL's names (``u_pass.fold_entry[2][27]``). The check now passes: ``rtl 6 of 7 items passed`` with the only miss being the stale pending row.
* The core was sized for the placed area (5% growth over the scan netlist), and routing added 17.0%. It is now sized for the routed area (``ENGINE_AREA_GROWTH = 0.17``): 172.3 x 173.9 um against 167.1 x 167.4 um.
* ``repair_design`` at global route works to a 20% margin on slew and load, since the detailed routes came out longer and lower than the global ones.

Results
-------

``2026-12-22-pcd_engine-rebuild.png`` shows the routed engine: the macro stacks along the west and east edges away from the spine face, which is at the bottom of the picture, and the logic filling the datapath channel and the band along the spine face.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (0445fd0)
     - Rebuild (4f2dced)
   * - Synthesised cells
     - 50,646
     - 50,385
   * - Placed cells after routing
     - 65,211
     - 65,809
   * - Utilization, routed
     - 57.35%
     - 53.72%
   * - Setup slack, func, SS
     - +9.1 ps
     - -30.9 ps (46 endpoints, -539 ps in all)
   * - Hold slack, func, FF
     - +0.95 ps
     - +2.5 ps
   * - Pins over the 150 ps slew limit, SS
     - 100 (worst 324 ps)
     - 15 (worst 233 ps, ``scan_out[3]``)
   * - Hold buffer area
     - 3.75%
     - 4.33%
   * - Port skew, SS
     - 29.6 ps
     - 24.2 ps
   * - Static IR drop
     - 0.49%
     - 0.50%
   * - Power, workload, TT
     - 43.2 mW
     - 43.4 mW
   * - B0 exposure (nets over 100 ps, endpoints under 5 ps)
     - 873 of 2,608
     - 797 of 2,632 (793 and 4)
   * - Detailed routing
     - 0 violations, 1 h 59 min, 26.4 GB
     - 0 violations, 2 h 23 min, 27.3 GB

What failed
-----------

Setup at SS now misses by 30.9 ps on 46 paths from the engine's data inputs to their pin registers::

    fail setup/func/SS: -0.030859 ns (at least 0), in_data[75] to u_in.pin_data[75]_reg/D; 46 of 25310 endpoints miss, by 0.5392 ns in all

Each of these paths has 262 ps (888.8 - 600 - 27) from the pin, and the hold repair of the routing stage put five hold cells on it, among them an ``HB4xp67`` that takes 117 ps at SS, where BUFx2 cells take about 31 ps at SS for 12 ps at FF. The first build met the same paths with +9.1 ps. Why the rebuild needed more hold delay there was not traced. The next step is to keep the routing stage's hold repair off delay cells whose SS delay exceeds the setup slack of the path, and the miss stands in ``signoff/pending``.

The scan outputs still break the slew limit (15 pins at SS), because each chain's end buffer stands beside the chain's last flop and drives up to 110 um of wire to its pin. Mutants are unchanged at 25 of 30.

The top with the rebuilt engine
-------------------------------

The top was also synthesised, floorplanned and placed on the rebuilt engine's early views (``make BUILD=build/r2 top-place``). Its die is 18 um wider, and setup at placement went from +11.0 ps to -23.3 ps (TNS -63.6 ps), led by the egress path from a port buffer's read select through the head multiplexer and six wire buffers to the output stage in the north band::

    Figure wns_ps: -23.3
    Startpoint: g_egress[0].u_port.read_select[14]_reg
    Endpoint: g_egress[0].u_port.u_stage.pin_data[18]_reg

That top went no further.

The engine's clock tree stage with the final clock scripts
----------------------------------------------------------

``flow/cts.tcl`` gained the top's hooks (efc7498) and took its register mean from ``flow/clock_edit.tcl`` (3610c16) after this build's clock tree had run. The stage was run again with the final scripts on this build's placement, and gave the same figures::

    Figure cts_wns_SS_ps: 0.5
    Figure cts_whs_SS_ps: 12.4
    Figure cts_whs_FF_ps: 9.9
