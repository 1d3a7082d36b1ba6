Integration notes
=================

Fennimore-PCD is delivered as one hardened block, ``pcd_top``, which contains eight placements of the hardened engine ``pcd_engine``. You place ``pcd_top`` behind the controller's four channel-controller ports and in front of the buffer manager. This page lists what you need to connect it, constrain it and check it in the chip. The ports and packet rules are in :doc:`interface`.

Clock and reset
---------------

``clk`` is the only clock. Drive it at 1.125 GHz (888.8 ps) in functional mode and at up to 200 MHz while scan shifts. The clock pin is on the south edge in the centre channel, and the block's tree is balanced to the engines' internal flops.

``rst_n`` is asynchronous and active low. Hold it low for at least 8 cycles, and reset the channel controllers and the buffer manager with the same signal, since they are the other ends of the block's links. The block returns its first ingress credits 16 cycles after ``rst_n`` rises.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Driver and load assumed
   * - ``ingK_valid``, ``ingK_last``, ``ingK_data``
     - input delay 580 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``ingK_credit``
     - output delay 580 ps
     - 10 fF
   * - ``egrJ_ready``
     - input delay 400 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``egrJ_valid``, ``egrJ_last``, ``egrJ_data``
     - output delay 400 ps
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - 2.5 ns in scan shift
     - as above

Every budget counts from the mean clock arrival at the block's registers. ``egrJ_ready`` acts in the cycle in which it arrives, so the buffer manager must drive it from a flop close to the north edge. Every port except ``clk``, ``scan_en`` and the scan inputs of the spine's own chains (``scan_in[216]`` to ``scan_in[252]``) meets a buffer inside the block (``BUFx4_ASAP7_75t_R``, or ``BUFx4_ASAP7_75t_L`` at the spine's ``scan_out`` pins), so the pin capacitance that you see is that buffer's input. ``rst_n`` has no budget. It is bounded to one clock period from the pin to the reset synchroniser, without hold check.

Pins and floorplan
------------------

The ingress pins are on the south edge in front of the three channels between the bottom-row engines, and the egress pins on the north edge in front of the channels between the top-row engines. The scan inputs are on the west edge and the scan outputs on the east edge. Signals of the block use M1 to M7. M8 and M9 carry the power grid, and the chip's grid connects to the block's M8 and M9 straps.

Scan
----

The block has 253 scan chains of at most 500 flops. Chains 0 to 215 run inside the engines (engine E owns chains 27E to 27E+26), and chains 216 to 252 in the spine. Hold ``scan_en`` low in functional mode. The two flops of the reset synchroniser and the 19 copies of its distribution tree are the only flops outside the chains.

Power
-----

The static IR-drop budget of 3% per rail is shared between the levels: 1.0% inside each engine and 2.0% in the top's grid. Each SRAM is taken as drawing 3 mW.

Hand-off views
--------------

``make`` builds the views of both levels under ``build/``: the netlist, the SDC for each mode, the LEF, Liberty for the slow, typical and fast corners, SPEF and GDS. Nothing built is committed.
