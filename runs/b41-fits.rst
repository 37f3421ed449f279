b41: the look-ahead's fits at their edges
=========================================

Run b37 left five mutants of the whole-design draw alive, against the four
that the bar allows. The new run ``+test=fits`` (``test_fits`` in
``tb/jxbar_bench.sv``, commit 6f34471) adds four cases on every output at
``T`` of 291 ns, each derived from the interface's bounds. The RTL is that
of 9b6a5ae, unchanged. Each kill was seen by repeating the mutant's run
against the new bench.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Mutants it catches
   * - a
     - A waiting cell, then a 2-cell frame, at openings of 800 and
       1,050 ns reach the MAC within 8 edges of the first PTP sample past
       the opening
     - 16 (39 edges)
   * - b
     - After a swap into a list whose cycle time exceeds 2^24 ns, a 35-cell
       frame does not start across entry 2's close
     - 28, 109
   * - c
     - After a swap into such a list, a waiting 10-cell frame starts within
       ``5 N + C + 16`` cycles and 8 edges of the change time (102 edges)
     - 28 (287 edges)
   * - d
     - A 20-cell frame that cannot fit under the old list while a swap is
       pending starts neither before the change time nor later than 8
       edges after it
     - 98, 110

.. code-block:: text

   signoff run signoff/jxbar.toml --only design,bench,mutants,coverage -j 4

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 285 s
   PASS  coverage     lines 98.585 % (at least 90), 1533 of 1555 covered
                      branches 97.769 % (at least 90), 745 of 762 covered
   PASS  mutants      all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
                      control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The twelve runs take 11.2 s of simulation together, ``+test=fits`` 2.9 s
of it. The bench figures are those of run b37 (17.922 Gb/s, 3,770 cycles,
latency 7).

Survivors
---------

- 3, ``cell_express`` without its reset: every grant writes it before it
  is read, and its readers are gated by ``busy``, which is reset (run r28).
- 25, the reach of gate engine 0's class 6 without its reset: the reaches
  are cleared while no list is active, and the reset synchronizer holds the
  reset for at least two edges, so the counter clears anyway. No port
  sequence was found that shows it.
- 27, ``slot_valid[0]`` stuck at 1 in class 4's open-now term of gate
  engine 2: it gives a stale fit for about 8 cycles after a first swap's
  ``CONFIG_CHANGE`` that follows a cancelled one, and a frame that starts
  then looks at the ports like one granted just before the write took
  effect, which the interface allows. A sweep over release times was
  tried and dropped, because it could fail on correct RTL.
- Control 93 gives the same gates in idle mode, where they are always open.
- Control 108 needs a walk segment over 2^17 ns with ``T`` above about
  2 us, and only makes a fit more cautious. No test was tried.

Weaknesses
----------

In case a the design reaches the MAC exactly at the 8-edge bound on every
output, with no edge to spare. The full two-state and four-state bench
targets of ``tools/sim.mk`` were not run with the new test beyond the landing
check's ``bench-q8``. The simulator's four-state
build ran ``+test=fits`` alone and passed.
