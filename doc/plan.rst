Fennimore-PCD
=============

Fennimore-PCD decodes the product-coded pages of an enterprise SSD controller. A page read arrives from a channel controller as a 128 x 128 array of bits, one row a beat. The block corrects it as a product of extended BCH(128,120) codes and returns the 14,400 payload bits to the buffer manager behind a status header. A codeword that hard decoding cannot correct stays resident and asks for retry reads of the same page, whose planes the block merges into per-bit read counts. Chase decoding of the failing rows then uses those counts as reliabilities.

The block is a spine (``pcd_top``) and eight instances of one hardened decode engine (``pcd_engine``, ``u_engine_0`` to ``u_engine_7``). It runs on one clock at 1.125 GHz in the ASAP7 kit. The ports and packet formats are in :doc:`interface`. The review of this plan is in :doc:`design_review`.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock port, SDC clock
     - ``clk``, ``core_clk``
   * - Period in ``func``
     - 888.8 ps
   * - Period in ``scan_shift``
     - 5.0 ns, ``scan_en`` held 1 by case analysis (0 in ``func``)
   * - Reset
     - ``rst_n``, active low, asynchronous at the top pin

``rst_n`` passes the two-flop synchroniser ``pcd_reset_sync`` in the spine. One flop cannot carry its output across the spine within a cycle. It therefore feeds a tree of registered copies (``pcd_reset_copy``), one for each engine and each spine region below, and each copy can be placed beside its region. A copy is cleared at once by the synchroniser's output, never by ``rst_n`` itself, and set on the next edge. Every region therefore enters reset with the synchroniser and leaves it one edge after it. Each engine registers its copy again at its pin and uses it as a synchronous reset. All other logic has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The synchroniser's two flops and the 19 copies are the only flops outside the scan chains.

.. list-table::
   :header-rows: 1

   * - Region
     - Copy
   * - engine E
     - ``g_engine_reset[E].u_copy``
   * - ingress port K, from its channel mouth to the spine
     - ``g_ingress[K].u_reset``
   * - dispatcher
     - ``u_dispatch_reset``
   * - ingress crossbar slices, mid-spine
     - ``u_ingress_xbar_reset``
   * - egress allocator and collection stages
     - ``u_egress_xbar_reset``
   * - egress port J's buffer in the spine
     - ``g_egress[J].u_buffer_reset``
   * - egress port J's output stage at the north pins
     - ``g_egress[J].u_stage_reset``

There is one clock domain, so a reset always covers the whole block, and the link partners follow it (see :doc:`interface`, *Reset*). Counting edges from the first one at which ``rst_n`` is high, the spine's regions run from edge 3 and the engines from edge 4. The ingress ports count their startup edges from their own copy and hold every credit back until edge 16, so no transfer reaches a unit that is still in reset.

The code
--------

Arithmetic is in GF(2^7) with the primitive polynomial x^7 + x^3 + 1. An element is a 7-bit vector whose bit i is the coefficient of alpha^i, so alpha is 0x02 and alpha^7 is 0x09.

A row of 128 bits b[0..127] is a codeword when

* its syndrome S = sum of b[c] alpha^c over c = 0..126 is zero, and
* its parity P, the XOR of all 128 bits, is zero.

The locator of position c is loc(c) = alpha^c for c < 127 and loc(127) = 0, so a single error at c gives S = loc(c) and P = 1. Positions 0 to 119 hold payload and positions 120 to 127 hold the check bits. The 7 bits at 120 to 126 make S zero (alpha^120 to alpha^126 span the field), and bit 127 makes P zero.

The array has rows r = 0..127 and columns c = 0..127. Every row and every column is a codeword, with the same rule and the row index as the position within a column. The payload is the 120 x 120 corner of rows and columns 0 to 119.

Decoding
--------

The engine decodes in passes over the whole array. Each pass reads every row, corrects it, writes it back, and accumulates the syndrome and parity of every column from the corrected bits. At the end of a pass the column state is frozen, and the next pass applies it as column fixes while it reads.

Row decoding
~~~~~~~~~~~~

For a row with syndrome S and parity P:

.. list-table::
   :header-rows: 1

   * - S
     - P
     - Result
   * - 0
     - 0
     - clean
   * - any
     - 1
     - corrected: the bit at position e with loc(e) = S is flipped (e = 127 when S = 0)
   * - not 0
     - 0
     - failing: two or more errors detected, the row is left as it is

Column fixes
~~~~~~~~~~~~

Let (S_c, P_c) be column c's frozen state from the previous pass. While the next pass reads row r, it flips bit c of the row when P_c = 1 and S_c = loc(r). The row decoder and the column accumulators both see the fixed bits, so a fix is never counted twice. A column with P_c = 0 and S_c not zero is left alone. The first pass has no column fixes.

A pass
~~~~~~

1. Read row r, apply the column fixes.
2. Decode the row (hard, or by Chase in a Chase pass), and write it back.
3. Add the written bits into the column accumulators.
4. After row 127, freeze the column state.

The codeword has converged after a pass in which no row was failing and every frozen column state is (0, 0). Every row and column is then a codeword. Convergence is checked after every pass, pass 1 included, so a page read without errors leaves after one pass. The passes field of the status header counts the load pass, the hard passes and the Chase passes, but not the output pass.

The passes run in this order:

* Pass 1 (load) decodes rows as the page read streams in. It writes the corrected bits to the hard-decision plane and the page read's own bits to the zone counts.
* Hard passes follow until the codeword converges or the hard pass limit (configuration 0x0A, counting pass 1) is reached.
* A codeword that has not converged by then has failed its hard passes. It asks the spine for a place under the cap on held engines. If none is free it leaves at once with status 3 (resend). Otherwise it is held until it leaves. If a retry plane has already been merged, a Chase round starts. Otherwise the engine sends a retry request (status 2) and waits.
* A retry plane merges into the zone counts. Once it has merged, a waiting codeword starts a Chase round.
* A Chase round is up to C Chase passes (configuration 0x0A). If it ends without convergence, a new round starts when a plane has merged since the round began. Otherwise, with fewer than six planes merged, the engine sends another retry request and waits. With six or more, the codeword leaves with status 1 (failed).
* A converged codeword leaves with status 0.

A codeword that leaves with status 0 or 1 is read once more in an output pass, which applies the column fixes of the last frozen state and sends rows 0 to 119.

Zone counts and reliabilities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The zone count z of a bit is the number of reads that returned 1 for it. The load pass sets it to the page read's bit, and each merged retry plane adds its bit, saturating at 7. The number of reads n is 1 plus the retry planes merged, limited to 7.

In Chase pass i of a round (i counts from 0, and passes beyond 7 use entry 7), with n taken at the start of the pass, the cost of flipping bit c is

    cost(c) = floor(s_i * v / 4) + (f_i if column c's frozen state was (0, 0), else 0)

where v = T_n[z] when the bit's value after its column fix is 1 and v = -T_n[z] when it is 0, T_n is the zone table for n reads, s_i is the scaling weight and f_i the fallback weight. A table entry is signed towards 1, so a bit whose reads favour the other value has a negative cost and is flipped cheaply. The cost is a 9-bit signed value, from -120 to 183.

Chase decoding of a row
~~~~~~~~~~~~~~~~~~~~~~~

A Chase pass decodes a row that is failing after its column fixes as follows. Other rows are decoded as in a hard pass.

1. Order the 128 positions by cost, and by position where costs are equal. The first five are the least reliable positions q0 to q4, in that order.
2. Form 16 test patterns, each a set of flips: pattern 0 is empty, patterns 1 to 5 are {q0} to {q4}, and patterns 6 to 15 are the pairs {q0,q1}, {q0,q2}, {q0,q3}, {q0,q4}, {q1,q2}, {q1,q3}, {q1,q4}, {q2,q3}, {q2,q4}, {q3,q4}.
3. For each pattern F, take S' = S + the sum of loc(q) over F, and P' = P XOR (size of F mod 2). If P' = 0 and S' = 0, the flips are F. If P' = 1, the flips are F with position e (loc(e) = S') added, or removed when it is already in F. If P' = 0 and S' is not 0, the pattern is invalid.
4. The metric of a valid pattern is the sum of cost(c) over its flips. The valid pattern with the least metric wins, the lowest pattern number on a tie. Its flips are applied, and the row has been corrected.
5. When no pattern is valid, the row is left as it is and is failing. Note that a failing row has even parity, so every single-flip pattern is valid and a Chase pass leaves no row failing. The winning pattern then flips exactly two bits of the row. Only the column state can keep the codeword from converging.

The search scans ``CHASE_POSITIONS`` (P) positions a cycle, so the search of a failing row takes 128 / P cycles. The P candidates of a cycle are sorted in feed-forward pipeline stages, and only the merge of the best five new candidates into the running five closes a one-cycle loop. The 16 patterns are evaluated P / 8 a cycle while the next row is searched.

Fusion
~~~~~~

A retry plane adds its row bits to the zone counts of its codeword by read-modify-write on the three zone macros, one word (two rows) every two cycles. A merge holds the zone macros for about 130 cycles. A Chase pass that needs them waits, while a hard pass goes on.

Spine
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``pcd_ingress_port`` x4
     - input flops at the pins, 8-beat credit buffer, credit return, header parse, length checks, draining
   * - ``pcd_dispatch``
     - engine allocation, tag table, cap on held engines, wait timers, close handshakes, configuration broadcast, status packets of the spine
   * - ``pcd_ingress_xbar``
     - eight 4:1 slices, one beside each engine, packet-atomic, with each engine's input credits
   * - ``pcd_egress_xbar``
     - egress allocator and the pipelined AND-OR collection of engine beats along the spine
   * - ``pcd_egress_port`` x2
     - 16-beat port buffer, credits to the granted engine, and a three-beat output stage (``pcd_egress_stage``) beside the north pins with same-cycle ``ready``
   * - ``pcd_reset_sync``
     - reset synchroniser
   * - ``pcd_reset_copy`` x19
     - registered copy of the synchronised reset for each engine and spine region

Dispatch rules
~~~~~~~~~~~~~~

* A page read at a port head gets the lowest free engine, with ports served round-robin. The tag table records tag to engine.
* A retry plane is routed by its tag. A configuration packet waits in its buffer until complete, then is broadcast.
* An engine that fails its hard passes asks for a place under the cap. The spine counts an engine as held from that grant until its codeword leaves, through its merges, Chase rounds and output. With the cap full the answer is no, and the codeword leaves with status 3. The cap never exceeds 7, so one engine always stays free for page reads.
* An engine that wants to leave (output, resend or drop) asks to close. The spine grants it only when no retry plane is being routed to that engine, and removes the tag in the same cycle. A plane whose header is looked up after that is dropped with reason 2.
* A held codeword's wait timer starts when its retry request's header leaves an egress port and stops when a plane for it is routed. At the wait limit the spine removes the tag and releases the engine, which sends status 4 and leaves. Its header appears on an egress port within 150 cycles of the limit when the port is free, and carries the passes and planes of the last retry request.

Egress credit loop
~~~~~~~~~~~~~~~~~~

An egress port issues credits to the engine that it has granted, one for each free buffer entry, and a credit comes back as a data beat about 12 cycles later: the spine's credit flop, the engine's pin flop and count, its macro read and gearbox, its beat flop, the collection stage and the buffer write. The output pass also makes only 15 beats from every 16 words read, so a packet has three bubbles. Each port buffer is 16 beats deep (12 + 4), and a long packet's header is held until 6 of its beats are buffered. A port whose ``ready`` stays high then sends the 58 beats of a packet in consecutive cycles.

The buffer sits in the spine, about 180 um from the north pins, so ``ready`` cannot reach it and its output register in one cycle. Each port therefore ends in an output stage beside its pins: the pin register and two skid entries. The buffer sends its head beat to the stage whenever it holds a stage credit, and ``ready`` drives only the stage's own load and skid selects. A stage credit is taken when a beat is sent and comes back as a registered pulse when a beat moves at the pins, so the loop is three cycles (send, move, return) and three entries keep the port at one beat a cycle. A beat sent into an empty stage reaches the pins at the next edge, as a beat loaded into the old output register did.

Engine
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``pcd_eng_ctrl``
     - codeword state machine, pass and round counters, convergence, limits, close and cap handshakes
   * - ``pcd_eng_in``
     - 8-beat input FIFO and credits, header decode, two row beats to one word
   * - ``pcd_eng_cfg``
     - shadow and active configuration
   * - ``pcd_plane_mem``
     - the four macros behind ``pcd_sram_64x256``, their input flops, read registers
   * - ``pcd_row_decoder``
     - two row syndrome trees, single-error location, double-error detection
   * - ``pcd_col_accum``
     - 128 column syndrome and parity accumulators, frozen state, fix mask
   * - ``pcd_chase``
     - least-reliable search, test patterns, decision
   * - ``pcd_fusion``
     - saturating add of a retry plane into the zone counts
   * - ``pcd_egress_pack``
     - status header, 240 to 256 bit gearbox, egress credits

Each engine holds one codeword in four ``fakeram7_64x256`` macros. Word w holds rows 2w (bits 0 to 127) and 2w + 1 (bits 128 to 255). Macro 0 is the hard-decision plane, and macros 1 to 3 hold bits 0 to 2 of the zone counts.

A pass reads a word every other cycle and writes the corrected word back in the cycle between. The column fixes are applied between the read register and the fan-out register, as the XOR of a fix mask computed a cycle ahead. The fan-out register feeds the two row syndrome trees and all 128 column accumulators. A row correction is folded into its column's accumulator a few cycles later, so the fan-out stage carries no decode logic.

.. list-table::
   :header-rows: 1

   * - A codeword that converges in two passes
     - Cycles
   * - Header and 128 row beats, decoded as they arrive
     - 129 + 6
   * - Second pass, read and write back
     - 128 + 6
   * - Output pass, header and 57 beats
     - 58 + 4
   * - Allocation, close and egress grant, with an egress port free
     - at most 80
   * - Engine freed
     - at most 420

Eight engines at 420 cycles carry 8 x 14,400 / 420 x 1.125 GHz = 308.6 Gb/s of payload, against the target of 307.2 Gb/s.

Engine boundary
~~~~~~~~~~~~~~~

Every engine port is registered inside the engine, at its pin, and the spine has no register at the boundary. The spine keeps 600 ps of each crossing for its crossbars and collection logic, and the engine has the rest of the period. For hold, ``in_valid``, ``in_last``, ``in_error`` and ``in_data`` leave a spine register through the ingress crossbar's AND-OR and change at least 30 ps after the engine's mean clock arrival. The other inputs come from a spine register through wire alone, so the engine times them from its mean clock arrival, and the top repairs the rest of the clock skew between the spine's register and the engine's leaves.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronous reset from the spine, held low for at least 8 cycles like the block's own ``rst_n``
   * - ``scan_en``, ``scan_in[26:0]``, ``scan_out[26:0]``
     - in, in, out
     - scan
   * - ``in_valid``, ``in_last``, ``in_error``, ``in_data[127:0]``
     - in
     - ingress beats; ``in_error`` comes with ``in_last`` on a packet that the spine cut for its length
   * - ``in_credit``
     - out
     - one pulse for each beat that leaves the 8-beat input FIFO; the spine's count starts at 8
   * - ``cfg_valid``, ``cfg_last``, ``cfg_addr[7:0]``, ``cfg_data[63:0]``
     - in
     - configuration broadcast, one write a cycle, ``cfg_last`` on a packet's last write
   * - ``egr_req``, ``egr_long``
     - out
     - a packet is ready; ``egr_long`` is 1 for header and 57 beats, 0 for a header alone. Held until the first credit
   * - ``egr_credit``
     - in
     - one pulse allows one beat; the port that grants the engine issues exactly the packet's length
   * - ``egr_valid``, ``egr_last``, ``egr_data[255:0]``
     - out
     - egress beats; the spine writes the source field of the header
   * - ``ctl_fail_req``
     - out
     - level: hard passes failed, asking for a place under the cap
   * - ``ctl_wait_ok``, ``ctl_wait_no``
     - in
     - pulse: the answer
   * - ``ctl_close_req``
     - out
     - level: the engine wants to leave or begin its output
   * - ``ctl_close_ack``
     - in
     - pulse: the tag is removed, no plane is on its way
   * - ``ctl_release``
     - in
     - pulse: the wait limit passed, the tag is removed
   * - ``ctl_free``
     - out
     - pulse: the last beat of the codeword's final packet has left the engine

Sizing
------

The engine is sized by ``CHASE_POSITIONS``, which may be 8, 16 or 32. It is set to the value whose first synthesis comes nearest the estimate of 26,000 cells. The first synthesis at the slow corner gave these counts:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
   * - Chase unit, 8 positions
     - 12,817
     - 2,781
   * - Chase unit, 16 positions
     - 18,502
     - 3,342
   * - Chase unit, 32 positions
     - 31,915
     - 5,670
   * - Engine with 16 positions
     - 56,282
     - 12,661

The rest of the engine is about 37,800 cells, so every setting lies above the estimate, and 8 positions comes nearest it. ``CHASE_POSITIONS`` is therefore 8, a failing row takes 16 cycles of search, and the engine holds about 50,500 cells. The estimate was low mainly because of the 128 column accumulators with their frozen state and fix mask (about 12,900 cells), the two configuration copies, the input FIFO and the pending-word queue of the Chase pass. The spine's first synthesis gave 31,160 cells and 12,185 flops, against an estimate of 16,000 to 19,000 cells. The egress port buffers then grew from 8 to 16 beats (see *Egress credit loop* below), which adds about 4,100 flops to the spine. Both levels stay inside the sizes that the limits allow (1.5 times 52,000 and 32,000 cells).

Floorplan
---------

The top is a rectangle with two rows of four engines around a horizontal spine. The top row is placed R0 and faces the spine with its south edge; the bottom row is placed MX. Channels between engines are at most 12 um wide. The ingress pins, ``clk`` and ``rst_n`` are on the south edge, the egress pins on the north edge, and the scan pins on the west and east edges. Each ingress port's pins face one channel, because a port spread over two channels has its shared logic pulled over the engine between them, where global routing has no layer at all. Ingress ports 0 and 3 use the outer channels between the bottom-row engines on M5, and ports 1 and 2 share the centre channel, port 1 on M5 around ``clk`` and ``rst_n`` and port 2 on M3. Each egress port's pins are spread on M3 over 240 um of the north edge (``TOP_EGRESS_SPAN``), centred on an outer channel between the top-row engines, port 0 on the west one and port 1 on the east one, with ``egrJ_valid``, ``egrJ_last`` and ``egrJ_ready`` in the middle. A bit's pin then stands over its own stage registers, about 0.9 um from the next, and the band carries no pin wires along its length. The band under the bottom-row engines is closed to cells except at the channel mouths, where the ingress pin registers stand. The spine's height follows from its horizontal wiring, about 1,500 tracks on M4 and M6. The top routes M1 to M7, and M8 and M9 carry power only. The top's M7, M8 and M9 straps repeat at pitches that divide the engines' pitch (about 10.9 um on M7 and 20.6 um on M8 and M9), with a ``VDD`` strap of each layer over every engine's centre, so that every engine meets the same grid. The registers and clock gates of the two egress output stages are fixed before placement in the 8 um band between the top-row engines and the north edge, each data register under the pin of its bit and the control registers under ``egrJ_ready``, so that no ``ready`` or pin path crosses the engines' height.

Each engine is near-square at 54% utilization (cells, taps and macros over the core), about 142 um on a side. Its pins are all on its south edge, the spine face. The four macros stand in two stacks of two along the west and east edges at the north, flush with the core edge, their pin edges (M4) facing a central datapath channel. The hard-decision macro is the lower of the west stack, nearest the spine face. The read registers and column accumulators sit in the channel, and the ingress, egress and control logic in the band of about 45 um along the spine face. The engine routes M1 to M6.

Clocking
--------

The clock enters at the south edge in the centre channel. At the top it has a fixed structure, so that every register is the same wire length and number of buffers from the pin. A root buffer beside the pin drives a trunk of repeaters up the centre channel to the middle of the spine and on to the north band. Each of the three regions, the south band, the spine and the north band, has a binary repeater tree along its centre line, whose nodes drive two children a quarter of their span away, which gives 16 leaves about 47 um apart along the spine and 4 along each band. Each clock gate hangs on the nearest leaf of its region, each leaf's free registers on a driver of their own beside it, and the tree builder makes the clusters below. Delay buffers at the region roots, the leaves and the free drivers bring them to one mean arrival, first on placement estimates in the clock tree stage and again on the global routes, where the spine's clock nets, detoured through the congested spine, come out later than estimated and the bands' earlier. A double width and spacing rule for the structure's own nets is written in the routing stage but off, because the global router drops it from a net and restarts its congestion iterations. A tree left to the builder over the whole die, with late port registers moved onto long taps, had spread the routed spine over 303.7 ps, because the long taps ran side by side and coupled. The top's tree is balanced to the engines' internal leaves, so each engine's clock pin leads the spine flops by the engine's insertion delay. Inside the engine, each macro's clock pin is driven from an earlier branch of the tree, so that the macros' 50 ps input hold is met without hold buffers.

Clock nets route on M4 and above, where the tree was estimated (M5, about 19 ohm/um, against the kit's default estimate of 51). In the engine the tree's upper levels keep the builder's double-spacing rule. At the top every clock net routes at the default spacing, because the spine is the top's most crowded routing resource and global routing spent hours dropping the rule one net at a time.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Ingress pin to first flop
     - 888.8 - 580 - 27 = 282 ps
   * - Credit flop to pin
     - 282 ps, so the credit flop sits at the channel mouth
   * - Egress flop to pin, ``ready`` pin to the output stage
     - 888.8 - 400 - 27 = 462 ps
   * - Macro read
     - 218 ps access, 240 ps with the 10% derate of a typical-only view
   * - Least-reliable merge loop
     - one cycle, about 200 ps of logic at SS
   * - Static IR drop
     - 3% per rail, 1.0% in the engine and 2.0% at the top, each macro taken as 3 mW
   * - SLVT cells
     - at most 35% of cells at each level
   * - Hold buffers
     - under 10% of cell area at each level
   * - Scan chains
     - at most 500 flops each, 27 in each engine and 37 in the spine (about 450 flops a chain at the first synthesis, 474 in the spine once the egress output stages were added)

References
----------

The row decoding follows the elementary soft-input BCH decoder of *The case study of block turbo decoders on a framework for portable synthesis on FPGA* (Dezan, Jégo, Pottier, Gouyen, Lagadec), section II-B: the least reliable positions of a row, test patterns built from them, algebraic decoding of each pattern and selection by metric. That section keeps five least reliable positions for the (128,120,4) extended BCH code, as this design does. Its section V discusses the minimum search over 128 reliabilities as a tree or a cascade, and the parity of the extended code. This design replaces the paper's Euclidean distance by the sum of the costs of the flipped bits, and computes no extrinsic information, since its reliabilities come from read counts.
