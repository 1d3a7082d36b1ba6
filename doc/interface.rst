Interface
=========

This page gives everything that you can see at the ports of ``pcd_top`` and at the boundary of each ``pcd_engine``. It is written so that a testbench can be built from it alone. The decoding rules that decide the contents of a decoded codeword are in the plan (:doc:`plan`), under *Decoding*.

The block has one clock, ``clk``, and one reset, ``rst_n``. Every port other than ``rst_n`` is sampled or launched on the rising edge of ``clk``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - core clock, 888.8 ps in mode ``func``, 5.0 ns in mode ``scan_shift``
   * - ``rst_n``
     - in
     - reset of the block and of its link partners, active low, asynchronous
   * - ``ingK_valid``, K = 0..3
     - in
     - a beat is present on ingress port K
   * - ``ingK_last``
     - in
     - the beat is the last of its packet
   * - ``ingK_data[127:0]``
     - in
     - beat contents
   * - ``ingK_credit``
     - out
     - one cycle high returns one credit to the channel controller
   * - ``egrJ_valid``, J = 0..1
     - out
     - a beat is present on egress port J
   * - ``egrJ_last``
     - out
     - the beat is the last of its packet
   * - ``egrJ_data[255:0]``
     - out
     - beat contents
   * - ``egrJ_ready``
     - in
     - the buffer manager takes the beat at this edge
   * - ``scan_en``
     - in
     - scan shift enable, held 0 in mode ``func``
   * - ``scan_in[252:0]``
     - in
     - scan chain inputs
   * - ``scan_out[252:0]``
     - out
     - scan chain outputs

Chains 0 to 215 are the engines' (engine E owns chains 27E to 27E+26), and chains 216 to 252 are the spine's.

Reset
-----

``rst_n`` resets the whole block and is also the reset of the link partners. While it is low, a channel controller clears its credit count and abandons any packet that it has open, and the buffer manager discards any egress packet that it has open. It must stay low for at least 8 cycles of ``clk``.

The block drives ``ingK_credit`` and ``egrJ_valid`` low from the second rising edge of ``clk`` after ``rst_n`` falls, and holds them low while ``rst_n`` is low and until the first credit below. A credit or an egress beat shown before that edge is discarded by the link partners, which are in reset. Ingress beats that arrive before the first credit are not accepted.

Count the first rising edge of ``clk`` at which ``rst_n`` is high as edge 0. Each ingress port then returns its initial 8 credits as pulses launched by edges 16 to 23 (one edge later when ``rst_n`` rises too close to edge 0 for the synchroniser). A controller must be counting credits by edge 8, and may send a beat in the cycle after it samples its first credit. The buffer manager may assert ``egrJ_ready`` from edge 0.

A reset in mid-traffic loses everything inside the block: resident codewords, packets in buffers, configuration (it returns to its reset values) and waiting codewords. After a reset, no egress beat appears until an ingress beat has been taken, because every egress packet answers an ingress packet.

Ingress ports
-------------

Flow control
~~~~~~~~~~~~

Each ingress port has a buffer of 8 beats, and credits count its free entries. A controller sends a beat only when it holds a credit, and one credit is spent for each beat. A beat is taken at every edge at which ``ingK_valid`` is high. The port returns a credit (one cycle of ``ingK_credit`` high) within 3 cycles of the beat leaving the buffer. A beat sent without a credit overruns the buffer, and the result is undefined.

Packets
~~~~~~~

A packet is a header beat followed by data beats, with ``ingK_last`` high on the last beat. The header holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - tag
   * - ``[19:16]``
     - type: 1 page read, 2 retry plane, 3 configuration
   * - ``[127:20]``
     - ignored

A page read and a retry plane carry 128 data beats, row r in data beat r + 1 (counting the header as beat 0). Bit c of the beat is bit c of the row. A configuration packet carries 1 to 7 write beats, so it is never longer than the ingress buffer:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - write data
   * - ``[71:64]``
     - register address
   * - ``[127:72]``
     - ignored

A controller sends a page read with a tag only after it has received the final packet of the previous page read with that tag. The tag of a configuration packet is used only to report a dropped packet.

Dropped packets
~~~~~~~~~~~~~~~

The following packets are drained from the port without effect, and a status-only packet reports each (status 5, with the reason):

.. list-table::
   :header-rows: 1

   * - Case
     - Reason code
   * - type other than 1, 2 or 3
     - 1, unknown type
   * - retry plane whose tag no resident codeword has
     - 2, unknown tag
   * - page read whose tag a resident codeword already has
     - 3, duplicate tag
   * - page read with ``last`` on a beat other than data beat 128, or none there
     - 4, wrong length
   * - configuration packet with no write beat, or with ``last`` not seen by beat 7
     - 4, wrong length

A page read or retry plane with ``last`` on its header is dropped by the spine with reason 4, whatever its tag, and the codeword with that tag is unaffected. In a longer packet the tag is judged first, so reasons 2 and 3 come before reason 4.

A packet with ``last`` missing at its expected end is drained up to and including its next beat with ``last``. A longer page read of the wrong length has already entered an engine when the fault is seen. The engine then abandons the codeword and reports the drop itself, and the engine is free again once its status packet has left.

The engine's status 5 header for such a page read carries 0 passes, and its planes field counts any retry plane that merged before it left. A longer retry plane of the wrong length has also entered its engine, and some of its rows have been merged into the zone counts. Those counts can no longer be trusted, so the engine releases the codeword with status 3 (resend), and the reason field is 4. This happens at the end of the pass in progress, or at once when no pass runs, and the planes field does not count the cut plane.

Configuration registers
-----------------------

A configuration packet is applied only once it is complete in its ingress buffer. Its writes are then broadcast to the spine and to all engines in consecutive cycles, in packet order. Only one packet is broadcast at a time, and packets complete on different ports at once are broadcast in an order that is free. A write to an address not in the table has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - Address
     - Contents
     - Reset value
     - Held by
   * - 0x00 to 0x06
     - zone table for n = address + 1 reads merged. Entry z (zone count z = 0..7) is in bits ``[6z+5:6z]``, signed
     - see below
     - engines
   * - 0x08
     - scaling weight of Chase pass i of a round in bits ``[4i+3:4i]``, i = 0..7, unsigned
     - 4 for every i
     - engines
   * - 0x09
     - fallback weight of Chase pass i in bits ``[6i+5:6i]``, unsigned
     - 8 for every i
     - engines
   * - 0x0A
     - hard pass limit in ``[3:0]`` (0 acts as 1), Chase passes per round in ``[7:4]`` (0 acts as 1)
     - 4 and 4
     - engines
   * - 0x0B
     - wait limit in cycles, ``[23:0]``
     - 100,000
     - spine
   * - 0x0C
     - cap on held engines in ``[2:0]``
     - 4
     - spine

Chase passes run only after a retry plane has merged, so the table for one read (address 0x00) is held but never used. The reset zone table for n reads gives entry z the value ``(62*z - 31*n) / n``, rounded towards zero and limited to 31, so a count that favours 1 gives a positive entry.

Each engine keeps a shadow copy, written by the broadcast, and an active copy, which a codeword uses from start to end. The active copy is loaded when a page read's header is accepted by the engine. If a broadcast is in progress then, the load waits for its last write, so a codeword uses the last configuration whose broadcast ended before its header reached its engine, or the one being broadcast at that moment. The spine's registers take effect at once.

A configuration packet waits in its port behind the packets ahead of it, including a page read that waits for a free engine. Seen from the ports, a page read whose header is accepted at an ingress port more than 40 cycles after the last beat of a configuration packet was accepted, while no packet ahead of that configuration packet is still waiting in its port and the ingress buffers of the other ports hold no configuration packet, uses that configuration. One whose header beat was accepted before the configuration packet's first beat, and that reached an engine before then, uses the old one. Between these, either can apply.

Egress ports
------------

Flow control
~~~~~~~~~~~~

A beat moves when ``egrJ_valid`` and ``egrJ_ready`` are both high at an edge, and never otherwise. Once ``egrJ_valid`` is high, the beat holds until it moves. ``egrJ_valid`` can fall between beats of a packet. ``egrJ_ready`` acts in the cycle in which it is driven: a port whose ``ready`` is high at every edge sends a beat at every edge for which it holds one.

Packets
~~~~~~~

Each egress packet is a status header followed, for status 0 and 1, by 57 data beats. Packets are never interleaved on a port. A codeword's packets leave in the order the engine made them, and packets of different engines leave in an order that is free.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - tag of the codeword or packet
   * - ``[19:16]``
     - status, below
   * - ``[23:20]``
     - passes run on the codeword (hard and Chase), limited to 15
   * - ``[26:24]``
     - retry planes merged, limited to 7
   * - ``[27]``
     - zero
   * - ``[31:28]``
     - reason code of a dropped packet, else 0
   * - ``[35:32]``
     - source: engine 0 to 7, or 15 for the spine
   * - ``[255:36]``
     - zero

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Status
     - Name
     - Meaning
   * - 0
     - corrected
     - the codeword converged; its payload follows
   * - 1
     - failed
     - the Chase rounds ended without convergence after six retry planes; the best payload follows
   * - 2
     - retry request
     - header alone; the codeword stays resident and waits for a retry plane with its tag
   * - 3
     - resend
     - header alone; the codeword has left, and its page read must be sent again together with its retry planes
   * - 4
     - released
     - header alone; the wait limit passed with no retry plane, and the codeword has left as uncorrectable
   * - 5
     - dropped
     - header alone; an ingress packet was drained, for the reason in bits ``[31:28]``

The payload is bits 0 to 119 of rows 0 to 119 in row order: payload bit k is row k / 120, bit k mod 120. Data beat j (j = 1 to 57) carries payload bits 256(j - 1) to 256j - 1 in its bits 0 to 255. The last 192 bits of beat 57 are zero.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - page reads at the heads of several ports with fewer free engines
     - engines go to the ports in round-robin order; the others wait at their port heads
   * - a page read while every engine is held or busy
     - it waits at its port head, and packets behind it on that port wait too
   * - a retry plane for a codeword that is still in its hard passes
     - accepted; it merges at once, and counts when the Chase rounds start
   * - a retry plane for a codeword in a Chase pass
     - accepted; the merge stalls the Chase pass, and rows that the pass reaches later see the new counts (the order is free)
   * - a retry plane for a codeword whose output has begun, or that has left
     - drained, dropped with reason 2
   * - a retry plane whose header reaches the dispatcher before the spine grants the engine's close
     - merged before the codeword leaves. If the engine had already asked to close, the plane is counted in the planes field and changes neither the status nor the payload
   * - two retry planes for one codeword on two ports
     - each merges in turn; which is first is free
   * - a seventh read merged
     - zone counts saturate at 7; the table for 7 reads stays in use
   * - a page read with the tag of a resident codeword
     - dropped with reason 3; the resident codeword is unaffected
   * - a configuration packet while codewords decode
     - resident codewords keep the configuration they started with
   * - configuration packets complete on two ports at once
     - broadcast one after the other, in a free order
   * - the wait limit passes in the cycle a retry plane's header is routed
     - the plane wins; the codeword merges it and is not released
   * - a codeword fails its hard passes while the cap is full
     - it leaves at once with status 3
   * - wait limit counting
     - starts when the retry request's header has left its egress port, stops when a plane for the codeword is routed to its engine
