b50: short pieces at a cycle's end, swaps behind them and the copy
===================================================================

Three faults were seen at the ports of ``jxbar`` on the RTL of commit
88b32b5 (the layout of run f47), all in the gate engine's handling of a
piece shorter than 64 ns at a cycle's end. The new bench run ``pieces`` was
written from the interface and checks each of them. It runs alone and after
``lookahead`` in sign-off's bench runs, which stay at twelve.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case of ``pieces``
     - Failure on the RTL of commit 88b32b5
     - Mend
   * - 1a: list of 0xFF for a ns, 0xFF for 2,000 ns and class 5 closed,
       cut to a piece of s ns; single-cell express frames of class 5 entering
       entry 0 (a of 100, 200 and 280, s of 1, 20 and 44, 90 cells)
     - 90 of 90 cells late, word 0 up to edge n + 46 (bound n + 8)
     - The stub keeps its own gates: the generator cuts it in one pass with
       the next cycle's entry 0 and sends it to a stub register, and the
       window has a third slot for it
   * - 1b: 0xFF for a ns and class 5 closed, cut to s ns (a of 310 to 345,
       s of 1 to 20); one cell of class 5
     - 8 of 9 cells never left (still queued 3,000 cycles later)
     - as 1a
   * - 2: swap to one all-open entry, change time 3 to 32 ns after a cycle
       start of a list whose cycle cuts its second entry to 8 ns, with
       ``ADMIN_CYCLE_EXT`` 100 and 0 (10 swaps each)
     - with the extension, ``PENDING`` clear 554 to 556 cycles after the
       change time in 10 of 10 swaps (bound 300)
     - The stub and the extension's piece wait in the window's third slot and
       the stub register, so the new list's first segment is in the window
       when they end
   * - 3: 128 entries of 64 ns under a 72 ns cycle, swapped in
     - ``PENDING`` clear 317 to 319 cycles after the change time
     - Entry 0 is kept like the stub's gates, so a repeating short cycle reads
       the list only in its first cycle and the copy is not held back

The ``PENDING`` times are read by the bench's own ``LIST_STATUS`` poll, which
takes up to 16 cycles, so they hold the copy and that read.

The model checked latency only for a class open in every entry, so case 1a
turns on a check of its own for a cell whose gate is open with ``k * T`` and
16 cycles to spare.

Two more faults showed in the first mended RTL at ``QUEUES`` 8. One cell of
case 1a reached the MAC at edge n + 9: the window moved on by one slot a
cycle, so a 1 ns stub that ended in the same PTP advance as the entry before
it showed its closed gates for one cycle after its end. A stub in slot 1 that
ends within the same advance now leaves with slot 0. A class open through a
window of two segments had no firm close while the third slot waited for the
next stub, so its express cells waited; the stub register's or the divider's
segment now gives that close.

With the mends (commit 70a3286), ``make -f tools/sim.mk bench`` passes 18 of
18 runs at ``QUEUES`` 4 and ``bench-q8`` 15 of 15 at ``QUEUES`` 8.

.. list-table::
   :header-rows: 1

   * - Figure of ``pieces``
     - Commit 88b32b5
     - Commit 70a3286, ``QUEUES`` 4
     - Commit 70a3286, ``QUEUES`` 8
   * - Latest word 0, case 1a
     - n + 46
     - n + 8
     - n + 8
   * - Longest wait of a cell, case 1b
     - never left
     - 250 ns
     - 235 ns
   * - ``PENDING`` clear after the change time, case 2, extension 100 / 0
     - 556 / 268 cycles
     - 266 / 266 cycles
     - 266 / 266 cycles
   * - ``PENDING`` clear after the change time, case 3
     - 319 cycles
     - 268 cycles
     - 268 cycles

Not done: the run uses seed 1 only. Stubs during a PTP step, a stub that
meets a change time inside it, and a relocation that enters a list at a stub
have no case of their own.
