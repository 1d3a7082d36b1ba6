Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below is a concrete case that broke the plan as first written, with the fix that the plan now carries and the test or run that shows the fix. A second review of the plan added the cases S1 to S4.

A test named ``bench:NAME`` is the run ``+test=NAME`` of the top-level testbench (:doc:`verification`). A figure named in the last column comes from the run records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A row with two errors (columns 10 and 20 of row 5) leaves both columns frozen at alpha^5. If the accumulators saw the raw bits, the next pass would fix the bits and freeze the same fixes again, so the codeword oscillates. A single error in row 127 gives a zero column syndrome that matches no alpha^r.
     - high
     - Column fixes are XORed in before the fan-out register, so row trees and accumulators see fixed bits. The column rule uses loc(127) = 0.
     - ``bench:columns``; model tests of the same cases
   * - R2
     - An egress ``ready`` taken from a flop loses or repeats a beat when ``ready`` falls, and waiting for the flopped value halves the egress rate.
     - high
     - ``ready`` drives the output register's load and the buffer's read pointer in the same cycle. A registered copy serves only the credits further back.
     - ``bench:stalls``; placed timing of ``egr*_ready``
   * - R3
     - Eight failing codewords of one page hold all engines while their retry planes queue behind page reads, so nothing moves until the wait limit.
     - high
     - At most a configured number of engines, never more than seven, are held. A codeword that fails with the cap full leaves at once asking for a resend. The wait timer starts when the retry request has left.
     - ``bench:cap``
   * - R4
     - An egress buffer of 6 beats is shorter than the 8-cycle credit loop, so an output pass stretches and eight engines deliver only 302 Gb/s.
     - high
     - No spine register at the engine boundary, and each port buffer as deep as the counted loop plus room for the output pass's bubbles (16 beats), with a long packet's header held until 6 of its beats are buffered.
     - ``bench:workload`` throughput figure; ``bench:stalls`` back-to-back check
   * - R5
     - Zone counts that start at zero leave out the page read, so a weak cell looks like every strong cell and Chase picks the wrong positions.
     - medium
     - The load pass writes the page-read bit as the zone count, and the zone table is chosen by the number of reads.
     - ``bench:soft``; model tests
   * - R6
     - A reset of the block alone in mid-traffic leaves controllers with stale credits and half-sent packets, and cuts egress packets.
     - high
     - ``rst_n`` also resets the link ends, and the spine returns its first credits only after its own reset has ended.
     - ``bench:reset``
   * - R7
     - A configuration packet whose beats arrive far apart lets a codeword start with half of it.
     - medium
     - A configuration packet is broadcast only when complete, in consecutive cycles, and no engine loads its active copy during a broadcast.
     - ``bench:config``
   * - R8
     - The spine's registers add up to far more flops than planned, so chains of the planned count would exceed 500 flops.
     - medium
     - No spine registers at the engine boundary, chains planned at 450 flops, and their count fixed at the first synthesis.
     - own chain-length check on the placed design; scan shift simulation
   * - R9
     - At B0's 100 ps transition limit, about 1,056 macro input nets need resizing against a 4% change budget.
     - high
     - The macro input flops are sized in A0 so that their nets stay under 100 ps, and the B0 exposure is reported from the first routed run.
     - B0 exposure figures in ``runs/`` from the first routed run
   * - R10
     - At 130 um square the engine would be at 63 to 67% utilization, and two stacked macros leave only 36 um along the spine face.
     - high
     - The engine is about 142 um square, set by the first placement, with the macros at the side away from the spine.
     - own floorplan check on the placed engine; floorplan picture in ``runs/``
   * - R11
     - If the top's clock reaches the engine pins and the spine flops together, every engine flop lags by the engine's insertion delay and each spine-to-engine path misses hold.
     - medium
     - The top's tree is balanced to the engines' internal leaves. Scan ports are timed in ``scan_shift`` only.
     - flat timing at both corners on the routed top
   * - S1
     - Seven reads of a bit that is truly 1 give count 6 while the hard plane holds 0. An unsigned reliability ranks it as a firm 0, so Chase protects the wrong bits.
     - high
     - Zone table entries are signed towards 1. The cost of flipping a bit is positive when its value agrees with the table's sign and negative otherwise, for ranking and metric alike.
     - ``bench:soft`` (seven reads); model test
   * - S2
     - A retry plane that ends early has already been partly merged, so a resent plane would be counted twice for those rows.
     - medium
     - A plane cut for its length releases the codeword with status 3, so the page read and all its planes are sent again.
     - ``bench:errors``
   * - S3
     - A controller that leaves reset after the first credit pulse loses it for good, and a one-cycle reset lets the spine's credits arrive before the controller is counting.
     - high
     - ``rst_n`` must be low for at least 8 cycles, and the first credit leaves on the 16th edge after release, by which every controller is counting.
     - ``bench:reset``
   * - S4
     - An engine that has merged its plane and runs Chase passes no longer waits, so a cap that counts only waiting engines lets all eight be held and page reads stall.
     - high
     - An engine counts against the cap from its hard failure until its codeword leaves.
     - ``bench:cap``

Later changes
-------------

A change that alters the architecture after the design work began gets the same review. Its rows use the columns above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - None was found for the reset distribution tree (``pcd_reset_copy``). The cases worked through were ``rst_n`` falling in mid-traffic on ingress and egress, rising close to an edge, and low for less than a cycle, the first ingress beat sent in the cycle after the first credit, engines leaving reset one edge after the spine, and scan shift and capture with the copies outside the chains.
     - none
     - None needed. Counting from edge 0, the copies rise after edge 2, the spine runs from edge 3 and the engines from edge 4. Credits leave on edges 16 to 23, and a beat sampled at edge 18 is written at edge 19, the first edge at which the accept count of 16 is reached. A reset shorter than a cycle still holds every copy low for three edges. The copies' recovery and removal have not been timed on a placed design yet. In the routed top of run 2026-12-24-pcd_top-rebuild the synchronised reset reached the north egress stage 608 ps after the synchroniser's clock, which would leave a copy there, clocked like the stage, about 65 ps of recovery slack by estimate.
     - ``bench:reset``; a top-level simulation of a 0.3 ns reset pulse, a release 10 ps after an edge and a packet cut by reset, with credits on edges 16 to 23 each time; recovery and removal in sign-off's ``slack`` on the next routed top
   * - L2
     - None was found for the dispatcher's register changes (packed tag array, constant status fields wired, status push taken from the drain action). The cases worked through were duplicate page reads, planes with unknown tags, unknown types and a full status queue.
     - none
     - None needed. The drain action is chosen in exactly the cases that set the removed status flag, and the wired fields equal the registered ones whenever ``status_valid`` is high.
     - ``bench:errors``; the dispatcher before and after the change, driven alike for 400,000 random cycles, gave equal outputs over 83,992 status packets and 13,887 cycles with the queue full, and a planted fault differed at once
