b37: the bench of release 1.1
=============================

The testbench of commit 9b6a5ae ran every test at ``QUEUES`` 4 and 8 in the
simulator's two-state build (``make -f tools/sim.mk bench`` and
``bench-q8``), and sign-off's function checks ran on the same RTL and bench
(``--only lock,design,bench,mutants``). The RTL is that of release 1.1 with
the fix of design review R45. The same function checks ran again on commit
26c8ceb, whose RTL and bench are those of 9b6a5ae, with the same result.

All eleven runs at ``QUEUES`` 4 and all nine at ``QUEUES`` 8 passed, the new
``+test=lookahead`` and ``+test=ptp`` among them. Run 1081df5 had already
shown ``+test=lookahead`` failing on the RTL of release 1.0: a 25-cell frame
of class 4 did not start 3,006 ns after its class reopened.

.. code-block:: text

   lookahead a1: output 1: 25-cell frame of class 4 due from PTP 17179846000 when it is at its
                 queue's head, word 0 at the MAC 8 edges after that
   lookahead a3: output 1: 25-cell frame of class 4 due from PTP 17179882000 when its class
                 reopens, word 0 at the MAC 8 edges after that
   lookahead b2: output 2: 14-cell frame of class 4 due from PTP 17179959000 when it is at its
                 queue's head, word 0 at the MAC 9 edges after that
   lookahead f1: express frame under a swap 1243 ns ahead, entries of 100 ns: whole, its next
                 cell waited 8 cycles (bound 213, a walk)
   lookahead f2: express frame under a swap 1257 ns ahead, entries of 3000 ns: whole, its next
                 cell waited 152 cycles (bound 427, a relocation)
   lookahead g1: output 0: after a PTP step the class 6 frame started after 296 edges, the
                 class 4 frame that needs the deep fit after 375
   lookahead h: output 3: before the base time class 4 opened on time, word 0 8 edges after
                the first PTP sample past it

These lines come from the repeat on 26c8ceb, at ``QUEUES`` 4 with seed 1.
A frame's due time is where the model finds that it fits before the real
close, and the word-0 delay counts edges after it.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 149 s
   FAIL  mutants      1 of 2 items passed, 876 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_egress_gbps=17.922 bench_cycles=3770 bench_latency_max=7 bench_list_wait_max=2
            bench_change_time_wait_max=54 bench_ptp_resync_max=312

The control-logic draw passed with 15 of 20. Five mutants of the whole-design
draw survived, four of them in the look-ahead of the gate engines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 3
     - ``cell_express`` of output scheduler 2 without its reset (known since
       run r28)
   * - 16
     - bit 1 of the best fit of gate engine 1's class 6 stuck at 0
   * - 25
     - the reach counter of gate engine 0's class 6 without its reset
   * - 27
     - ``slot_valid[0]`` stuck at 1 in class 4's open-now term of gate
       engine 2
   * - 28
     - the far-cycle flag of gate engine 2's walk not set on the copy's first
       read

The survivors of the control draw were 93, 98, 108, 109 and 110, all in the
gate engines' walk and reach logic. Coverage was not run.
