Verification
============

The top-level testbench ``pcd_tb`` checks ``pcd_top`` through its ports alone. It was written from :doc:`interface` and :doc:`plan` without the RTL, and it never looks inside ``dut``. Every run sends a fixed set of ingress packets, plays the channel controllers and the buffer managers at the ports, and compares every egress beat with the packet that the reference model in ``model/`` expects.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/pcd_tb.sv``
     - the bench top: clock, reset, the design as ``dut``, the control sequence, reset checks, watchdog and results
   * - ``tb/pcd_tb_pkg.sv``
     - the case tables and the scoreboard
   * - ``tb/pcd_tb_links.sv``
     - the link-partner models: one channel controller for each ingress port and one buffer manager for each egress port
   * - ``tests/gen_cases.py``
     - the case generator, which draws codewords and errors with fixed seeds and asks the reference model for the results
   * - ``tests/cases/NAME_*.hex``
     - the generated cases of run ``NAME``, read with ``$readmemh``

Each run reads four files. ``NAME_ingress.hex`` holds the ingress beats, ``NAME_script.hex`` the packets of each port and the control actions, ``NAME_expect.hex`` the expected egress packets and ``NAME_egress.hex`` their beats. The first script entry holds the run's watchdog limit and options. The cases are generated files, so you change them only through the generator.

A script entry can wait for a gate before it starts, and then for a delay in cycles:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Opens when
   * - header
     - a given number of headers with a given tag and status has left the egress ports
   * - delivered
     - a given number of expected packets of the phase has arrived in full, which serves as a barrier between the steps of a run
   * - sent
     - the last beat of another script entry has been sent
   * - all open
     - every ingress and every egress port is inside a packet

Control actions change the egress ready pattern or pull ``rst_n`` low. A reset ends the current phase: the expected packets still open are dropped, every port moves to the packets of the next phase, and the scoreboard loads that phase's expected packets.

Link-partner models
-------------------

The channel controller follows *Flow control* and *Reset* in :doc:`interface`. It clears its credit count and abandons its open packet while ``rst_n`` is low, counts credits from edge 8 after reset, spends one credit for each beat and sends a beat in the cycle after the edge at which it samples a credit. A packet can wait for its gate, and a configuration packet can be sent with idle cycles between its beats. More than 8 credits held at once is an error.

The buffer manager drives ``ready`` from its own random generator (seeded by ``+seed``, 1 by default), so a run repeats exactly. Its modes are a fixed probability of ready in each cycle, bursty stalls, bursty stalls in alternating windows of 500 cycles with ready held high in between, and ready held low for a given time. It takes a beat at every edge at which ``valid`` and ``ready`` are both high and discards its open packet in reset.

Checks
------

The scoreboard keeps, for every tag, a queue of the packets that its codeword's engine must send and a queue of the drops that the spine must report. A header is matched with the next entry of its tag, so packets of different engines may arrive in any order while a codeword's own packets must arrive in order. The following is checked in every run:

* every header field except the source, and every data beat of a status 0 or 1 packet (bit 27, which no field uses, is not checked),
* ``last`` on exactly the final beat, and 1 or 58 beats as the status requires,
* a beat that has not moved holds, with ``valid`` high and the same data and ``last``,
* a source of 15 on the spine's drops and of 0 to 7 on engine packets, with every packet of a resident codeword from the same engine, and the engine itself where a run knows which engines are free,
* at most 8 credits held by each controller,
* no credit and no egress ``valid`` from the second edge of a reset until the first credit (the first edge samples what was launched before the reset), and the 8 credits of each port launched by edges 16 to 23 after reset,
* no egress ``valid`` after a reset until the block has taken an ingress beat, because a reset loses every packet,
* no unexpected packet, every expected packet delivered, and no open egress packet at the end.

Where the timing leaves a choice, an expected packet can have alternatives. A timed packet must arrive within a window after the previous header of its tag, and a loose packet is checked for its status alone.

A run ends 400 cycles after the last expected packet. It stops with ``BENCH FAIL`` at its cycle limit, or when no beat has moved for 30,000 cycles. The last line is ``BENCH PASS`` only when no check failed. Every run prints ``FIGURE cycles`` (the cycles after the first reset).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - Traffic and checks
     - Covers
   * - ``workload``
     - 96 codewords that converge in two passes (single errors and rows with two errors that the columns fix), all four ingress ports at full rate, egress ready at 95%. It prints ``FIGURE throughput_gbps``, the payload bits per second delivered between the eighth payload packet and the last ingress beat at the clock of ``+period_ns``. The target is 307.2 Gb/s, which the sign-off goal judges.
     - throughput target, R4
   * - ``stalls``
     - 40 codewords of one and two passes under bursty egress stalls of one cycle and longer, every beat checked. In the windows with ready held high, a packet whose header has moved must send all 58 beats in consecutive cycles.
     - R2, R4
   * - ``columns``
     - rows with two errors that the columns correct (columns 10 and 20 of row 5, rows 0, 127 and 125, three rows in one codeword), single errors in rows 0 and 127 and in check rows and columns, and a clean codeword. Two codewords of error chains follow. In one of them each column holds a single error in a row with two, so that row decodes in pass 2 only after the column's fix. Each must converge in the pass count of the model. Then a lone page read must get engine 0, four page reads at once engines 0 to 3, and four more behind them engines 4 to 7.
     - *Column fixes*, *Dispatch rules*, R1
   * - ``soft``
     - weak bits that one plane corrects through Chase, six planes without convergence (status 1 with the best payload), a second plane during a Chase pass and two planes on two ports at once (status 0 checked), six planes of which the second merges during the first Chase round, so that the second round follows with no retry request before it, seven, eight and nine reads whose planes merge during 15 hard passes (two truly-1 bits read 0 on the page read and 1 on every retry, with the header's plane count held at 7), other zone tables and weights with noisy retry reads, and limits written as 0
     - *Zone counts and reliabilities*, *Chase decoding of a row*, R5, S1
   * - ``errors``
     - unknown types (short and long), unknown tag, a plane for a codeword that has left, a duplicate tag while the first codeword is resident, configuration packets with no write and with 8 writes, page reads of 61 and 140 beats, retry planes of 59 and 138 beats (status 3, reason 4). A normal codeword follows each fault on its port. Then a retry plane of one row arrives during the hard passes and must release its codeword with status 3 and reason 4 after pass 2 or 3. Last, two planes arrive while egress ready holds back two payloads and the retry requests wait in their engines. A whole plane must merge before its request leaves and give status 0, and a plane of 59 rows must give status 3 with reason 4.
     - *Dropped packets*, S2
   * - ``cap``
     - nine failing codewords on one port with their planes behind the page reads and egress ready held low for 1,500 cycles during the wait (four held, five resent with status 3 and then delivered), a wait limit of 800 that releases a codeword 800 to 950 cycles after its retry request has left (ready held low while the request waits), a cap of 1 with one engine in 15 Chase passes, and a cap of 7 that leaves one engine for page reads
     - *Dispatch rules*, R3, S4
   * - ``config``
     - configuration packets of 7 writes sent one beat every 21 cycles on port 3, as a controller starved of credits would send them, while page reads stream in on ports 0 to 2, alternating the hard pass limit between 4 and 1 under a cap of 0. Then two packets that complete on two ports at once, both of which must apply.
     - *Configuration registers*, R7
   * - ``reset``
     - a reset of 20 cycles with every ingress and egress port inside a packet, under a changed configuration. Then traffic at the reset values with ready high from edge 0, a reset of 8 cycles with every port open, and more traffic. Then a reset of 10 cycles in the middle of a Chase pass over dense failing rows, followed by four such Chase codewords. Then a reset of 12 cycles while egress ready is held low and both egress ports are inside a payload, so that their output stages are full. Ready stays low for about 50 cycles after the reset, and two drops of the spine are the first packets to leave after it, each with source 15, followed by four codewords. Last, two resets of 10 cycles, one as the last of eight page reads has been sent and one a cycle later, so that one of them falls on each cycle parity while every engine is decoding. Each is followed by 16 codewords, so that every engine takes at least one before the next reset. Because a reset drops the phase's open packets, only such a full phase after a reset shows an engine that the reset left unable to finish its next codeword.
     - *Reset*, R6, S3
   * - ``mixed``
     - nine random packets on each port under bursty egress stalls: codewords of one and two passes, Chase codewords with their planes (on ports 0 and 1 only, so that no more than four are held), unknown types, unknown tags and page reads cut short
     - interleaving of all of the above
   * - ``chase``
     - dense codewords of 16 to 44 failing rows, two errors in each row and in each of their columns, so that hard decoding corrects nothing and Chase decides tens of rows in a pass. Every zone table is written with a zero entry for ties, and pass 0 of a round weighs the reads while later passes weigh the column state. Six codewords with noisy retry planes need several Chase passes a round, and four of them decode differently when every pass uses the weights of pass 0. The planes of port 1 arrive with two idle cycles between beats. Then, with one Chase pass a round, two codewords use every table from two to seven reads, and their packets depend on the sign of entry 3 of the table for six reads.
     - *Zone counts and reliabilities*, *Chase decoding of a row*, R5
   * - ``spine``
     - Twenty-four drops of one tag queue at one egress port while a payload holds the other with ready low, and must leave in order. The run is given ``+seed=3``, whose ready pattern queues more than 15 of them at one port. Then engine 3 queues seven drops of short page reads and a retry request at one port, and its Chase codeword's payload must follow that request after the other port is freed. Under a cap of 7 and a wait limit of 2,000, a slow page read on engine 0 and seven codewords on engines 1 to 7 fail their hard passes, merge four planes each from four ports and are released with status 4 within 150 cycles of the limit. Every port sends a duplicate page read of every resident codeword. Five more such codewords fill engines 0 to 4, two of them streamed in step so that engines 3 and 4 ask for a place under the cap in the same cycle. Last, five codewords wait on engines 0 to 4 without a limit in reach while a codeword on engine 5 alone sends three retry requests, and a wait limit of 600 then releases all six.
     - *Dispatch rules*, egress *Packets*, R3

In ``config``, each page read is matched with the configuration that its arrival allows. It must use the configuration in force when its header was sent more than 40 cycles after the last beat of a configuration packet, and the earlier one when its header was sent at least 16 cycles before the packet's first beat, which the bench takes as having reached an engine before then. Between these, either configuration is accepted. The run prints how many page reads fell on each side.

Running the bench
-----------------

The sign-off tool builds and runs the bench from the project root with the plusargs listed in the design's configuration:

.. code-block:: sh

   signoff run signoff/pcd_top.toml --only bench

To build and run it yourself, list the design files of ``designs/pcd_top.json`` and then the models and the bench:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 3 --top-module pcd_tb -Mdir build/bench/obj \
     $(python3 -c "import json; print(' '.join(json.load(open('designs/pcd_top.json'))['files']))") \
     tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv \
     tb/pcd_tb_pkg.sv tb/pcd_tb_links.sv tb/pcd_tb.sv -o pcd_tb
   build/bench/obj/pcd_tb +test=workload +period_ns=0.8888

Each run takes a few seconds. Use ``+seed=N`` to draw another egress ready pattern. After a change to the reference model or to a run, regenerate the cases with ``python3 tests/gen_cases.py``, which prints the size of every run's files.

Engine sign-off
---------------

The engine has no testbench of its own in sign-off. Its configuration runs ``pcd_tb`` with the spine's RTL around the engine, so each of the eight engines is tested where it stands. It draws its mutants from the engine's modules alone, and the top's configuration keeps the engine free of mutants, so each level draws only its own. The unit benches in ``tests/unit`` were written with the RTL, look inside the engine and are not run by sign-off.

To run the engine's functional checks:

.. code-block:: sh

   signoff run signoff/pcd_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/s-eng

The mutants take about 15 minutes with 4 threads. In a worktree without ``../shared/lock`` the lock check reports N/A.

Surviving mutants
-----------------

Sign-off's mutant draw for ``pcd_engine`` leaves four of 30 mutants over all modules and two of 20 in control logic alive, so the engine catches 26 of 30 and 18 of 20. Each survivor was worked through against the RTL and against every input that the engine's own ports allow (*Engine boundary* in :doc:`plan`), not only the traffic that the spine sends: ingress beats and egress credits with any gaps, answers of the control handshakes at any delay, retry planes at any time that the handshakes allow, and configuration writes to any register before any codeword. The premises were checked with probes in a copy of the RTL, on all eight engines over the 11 runs of ``pcd_tb`` with the cases of commit 7b7b371, and in a copy of the engine's unit bench with and without random gaps on the ingress beats and egress credits:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Probe
     - ``pcd_tb``, 11 runs
     - unit bench
   * - Chase passes, of which with the table for one read
     - 228, 0
     - 42, 0
   * - least cycles between two Chase results
     - 16
     - 16
   * - most corrections in the fold buffer, most cycles a fold waited
     - 1, 0
     - 1, 0
   * - offer reloads while an offer is pending, of which to another entry or half
     - 4,459, 0
     - 144, 0
   * - writes of queue entry 3, half 0, of which read at the same edge
     - 17,747, 0
     - 1,625, 0
   * - column states used between a clear or reset and the next freeze
     - 0
     - 0

None of the six changes a port for an input that the engine's specification allows, so no test at the engine's ports can catch them. Mutant 0 shows only under a reset of at most 5 cycles at the engine, which the plan's engine boundary rules out: the engine's ``rst_n`` is held low for at least 8 cycles, as the spine's reset copy does.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no legal input at the engine's ports shows it
   * - 0
     - the reset of ``tag_valid`` of the last evaluation stage is lost, so the stage keeps its value through a reset
     - ``decision_valid`` has its own reset, and in the first cycle after a reset it takes the last stage's ``tag_valid`` with its ``tag_last``. ``tag_last`` has no reset but follows ``eval_step``, which has one, so every stage of it holds 0 after 6 cycles of reset, and a reset of 6 or more cycles hides the stale ``tag_valid``. The ``best_*`` registers may take a stale value, which the first row evaluated after reset overwrites at its first step. A reset of at most 5 cycles that falls on the last steps of a row's evaluation lets a stray decision through. In a copy of the RTL with this mutant, resets of 1, 2 and 3 cycles at that point made the Chase unit's row count wrap, and the next codeword's pass never drained, while the real RTL decoded every following codeword. The engine's ``rst_n`` comes from the spine's reset copy, which holds it low for at least 8 cycles, and the plan's engine boundary now states that length as the engine's shortest reset, so no legal input reaches the mutant.
   * - 16
     - the clock of queue entry 3, half 0 inverted
     - The entry captures at the falling edge, with the enable and data of the next rising edge, so it changes half a cycle early. It is read only through the write-data register of the hard-decision macro, while its word has no row waiting, and through the Chase search buffer, when its row is accepted. A push writes the entry only while it is free, and a Chase result only while its row waits, so neither read can fall on the edge of a write. Pushes and results come from the pass and the Chase unit, and the timing of the engine's inputs only delays them.
   * - 20
     - the reset and clear of column 70's state sent to column 102
     - Column 70 keeps the last codeword's frozen state from the start of a load pass until that pass freezes. The load pass issues no reads, so no fix mask is computed, the Chase unit is idle and convergence is read after the freeze. A page read cut short (``in_error``, or ``in_last`` before row 127) ends its load pass without another pass and leaves with status 5, and a page read header that ends its packet starts no pass at all. Every codeword therefore starts with a load pass that freezes before column 70 is read.
   * - 28
     - the queue's offer reloaded while an offer is pending
     - While an offer is pending, the offered row is the oldest with a row to submit. New words enter behind it, and a word leaves the queue only when no row of it waits, while an offered row waits until its Chase result. Its half stays the same, because the offered bit clears only at acceptance. The reload repeats the same entry and half, whatever the inputs do.
   * - control 94
     - the fold select of fold-buffer entry 2 inverted
     - Entry 2 is used only when two Chase corrections wait to be folded. The search accepts one row every 16 cycles (128 positions at 8 a cycle) whatever the inputs do, so results come at least 16 cycles apart, and while a correction waits the Chase pass issues no reads, so its fold waits only for the reads in flight. The buffer never holds more than one.
   * - control 109
     - the write enable of the zone table for a single read held on
     - A Chase pass starts only from the merge state, which needs a merged plane, and the plane count saturates at 7, so it never selects the table for one read. A plane of the wrong length closes the codeword with status 3 before any Chase pass. This is the rule of *Configuration registers* in :doc:`interface`, so a write of address 0x00 followed by any codeword changes no port.
