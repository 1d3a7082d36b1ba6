Resets in mid-decode, 2026-12-28
================================

A fault in the row decoder, with the reset of its first valid stage (``valid_1``) lost, passed every run of the bench. It shows at the ports only when a reset falls while a row decoder holds a word. The engine then sees one stray decoded row after the reset, its in-flight word count wraps from 0 to 7, and its next pass never drains, so the codeword it takes is never sent.

A probe in a copy of the RTL with the fault showed that the ``reset`` run's first reset (20 cycles) already fell while the row decoders of engines 0 to 3 held a word. The bench then lost the fault because a reset ends the phase and drops its open packets, and the 8-cycle reset that followed cleared the four stuck engines before any check missed a packet.

The ``reset`` run now ends with two resets of 10 cycles, one as the last of eight page reads has been sent and one a cycle later, so that one of them falls on each cycle parity while every engine decodes. Each is followed by 16 codewords with no reset behind them. The generator (``tests/gen_cases.py``) changes only the ``reset`` run's cases.

.. list-table::
   :header-rows: 1

   * - ``reset`` run
     - Before (be86975)
     - After (b1eddd7)
   * - resets, of which followed by a full phase
     - 4, 2
     - 6, 4
   * - row decoders holding a word as a reset with a full phase after it falls
     - 0
     - 8 of 8 (first new reset), 0 of 8 (second)
   * - copy of the RTL with the fault
     - BENCH PASS
     - BENCH FAIL, watchdog at cycle 36,783, 24 packets missing
   * - unchanged RTL
     - BENCH PASS, 6,305 cycles
     - BENCH PASS, 8,832 cycles

``signoff run --only lock,design,bench,coverage,mutants`` at both levels on b1eddd7 gave 14 of 14 bench items at each level, coverage of 100% of lines and 99.8% of branches at the top and 100% and 100% in the engine, and mutants caught 28 of 30 and 19 of 20 at the top and 26 of 30 and 18 of 20 in the engine, with the survivors of the runs before. The copy with the fault was run on the ``reset`` run alone, not on the other ten. No layout was built in this run, so it has no picture.

The earlier resets of the ``reset`` run still drop the open packets of their phase, so a fault that shows only in the phase right after the first reset is still cut short there.
