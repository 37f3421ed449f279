r28: a test for the abort beside a stalled read
===============================================

Run r21 left two of the 30 mutants of the whole-design draw alive. This run
adds a directed case to ``+test=drops`` that kills the second of them and
shows why no port sequence can kill the first. The RTL is that of run s25.

.. code-block:: text

   signoff run signoff/jxbar.toml --only bench,mutants,coverage -j 4

   PASS  bench        14 of 14 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 340 s
           note: survivor 3 (all): rtl/jxbar_egress.v:354: u_egress_2.cell_express is never reset
   SIGNOFF PARTIAL jxbar (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r28
   * - Mutants, all modules
     - 28 of 30
     - 29 of 30 (96.7%)
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Coverage, lines
     - 98.0% (1,292 of 1,319)
     - 98.0% (1,292 of 1,319)
   * - Coverage, branches
     - 97.3% (616 of 633)
     - 97.3% (616 of 633)
   * - ``+test=drops``, cycles
     - 7,786
     - 13,210

Abort beside a stalled read
---------------------------

The mutant is ``free_valid`` stuck at 1 in ``abort_direct`` of queue 3 in
``u_status_1_2``. An abort event goes straight to the queue's abort-now bit
when the slot that it names is empty or is freed in that cycle. With the
mutant it also does so whenever the output's read address register names the
same queue and slot, at any word and whether a read is under way or not. That
register is shared by the output's three crosspoints and keeps its value while
the output is idle or stalled, so the abort of one crosspoint meets the read
address of another. The abort word then leaves right after the frame's first
cell, and the second cell stays at the head of its queue for good, with no
``first`` flag and no lock to take it.

The earlier sweep of full queues stalled every output in the first cell of a
frame while the abort named the second, and every crosspoint had the same
slot history, so the stalled read never sat in the slot that an abort named.
The new case (``abort_beside_read_case``) stalls each output with ``ready``
low in a one-cell frame from one of its crosspoints. The other two
crosspoints then each send a 170-byte frame into the same queue number, the
last cell without a credit, so it finds the queue full, counts in
``DROP_QUEUE_FULL`` and closes the frame by an abort. After ``ready`` rises
the model expects both queued cells and then the abort word, eight abort
words a round, with every credit back home. A round moves the reading queue
on by one cell and the aborting queues by two, so two rounds put the stalled
read once on the named slot whatever came before. Every queue, every choice
of reading crosspoint and both rounds run on all four outputs, 24 rounds in
about 5,400 cycles.

On a copy of the RTL with the mutant on queue 3 of ``u_status_1_2`` alone the
run fails, and it passes on the real RTL:

.. code-block:: text

   BENCH FAIL at 86068000: output 2: express frame cut at PTP 17179914292 before cell 1->2
       class 6 serial 398 len 110 first 0 last 0 (k 2, T 201), no firm close in reach, ...
   BENCH FAIL at 96303000: traffic did not drain within 1500 cycles
   BENCH FAIL at 96303000: queue 3, turn 0, round 1: 7 abort words, expected 8
   FAIL drops

Sign-off's own draw now lists the mutant as caught by ``test=drops``.

The survivor
------------

``cell_express`` of ``u_egress_2`` without its reset shows at no port, so it
stays alive. Step by step, in ``rtl/jxbar_egress.v``:

1. ``cell_express`` is written only at an edge with ``grant`` (to
   ``grant_express``) or ``grant_discard`` (to 1). The same edge sets
   ``busy`` to 1, and ``busy`` keeps its reset. No other edge changes it, and
   with the mutant a clock edge during reset only reloads it on a grant,
   which cannot happen then because every head and lock is held empty.
2. It is read in two places only: ``preempt_cell_busy = busy &&
   !cell_express``, and the ``issued_express`` mux, whose ``cell_express``
   arm is taken when neither ``send_abort`` nor ``grant`` is set.
3. Whenever ``busy`` is 1, no reset has come since the edge that set it
   (a core reset clears ``busy``), so the design and the mutant hold the
   value loaded at that edge or at a later grant. They differ only while
   ``busy`` is 0.
4. ``preempt_cell_busy`` is 0 while ``busy`` is 0, so ``preempt_waits``,
   ``lock_preempt_held``, ``count_overrun`` and ``GATE_OVERRUN`` never see
   the difference. ``grant_express`` and the locks do not depend on it.
5. ``issued_express`` has no reset and counts only with ``issued_valid``,
   which is the ``issue`` of the edge before. Without ``grant`` or
   ``send_abort``, ``issue`` means ``next_word``, which needs ``busy``. So
   every word that takes the ``cell_express`` arm was issued with ``busy``
   at 1 and carries the same flag in both. ``read_express`` and
   ``captured_express`` follow with ``read_valid_q`` and ``captured_valid``.
6. ``eg2_express`` is cleared on the clock edge at a core reset and loads
   only with ``out_next_valid``, from ``arriving`` when ``captured_valid``
   is set or from a skid entry that a push wrote. An unqualified flag never
   reaches the pin.
7. An AXI reset alone does not reach the scheduler. In scan shift
   ``scan_en`` holds the core reset inactive, and although the skid entries
   then load every cycle, an entry is read only after a push, which follows
   the first grant after the last reset.

Sign-off's proof does not settle this within its minute, so it counts as a
survivor. The bars are met with it (29 of 30 against 26).

Every run of the testbench passes in Verilator and in the four-state simulator, and so do those
of the ``QUEUES`` 8 bench (``+test=drops`` there takes 22,890 cycles). The
case fails in the four-state simulator on the mutant copy as well. Gate-level simulation was not
rerun, since only the testbench changed.
