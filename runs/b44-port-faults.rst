b44: faults at the ports, their mends and their checks
======================================================

Eleven faults were seen at the ports of ``jxbar`` on the RTL of release 1.1's
first layout (run f38): lost, late and doubled list swaps, a list lost at a
core reset, an express abort word at a short preemptable boundary, an
express frame cut behind a preemptable cell, a stale abort after a cut, the
credit restart at a second core reset, and a preemptable frame held for good
at a gate that never reopens. Each has a check in the testbench, written from
the interface before the mends, and each check was seen to fail on the RTL of
run f38 (seed 1, at ``QUEUES`` 4 and 8).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run and case
     - Failure on the RTL of run f38
     - Mend
   * - ``swaps``: core reset after one swap
     - ``ADMIN_LIST[0]`` reads ff0003e8 after the reset, 0f0002bc was written
     - The operational list lives in the lower half and is read from the
       upper half only from the swap to the copy's end, so no half flag has
       to outlive a core reset
   * - ``swaps``: marked segment straight into slot 0 (three inputs)
     - ``PENDING`` still set 2,508 cycles after the swap was due
     - ``swap_now`` also takes the divider's direct insert into slot 0
   * - ``swaps``: PTP step 1, 16 and 39 cycles after a swap of a 128-entry
       list
     - ``PENDING`` cleared 555 cycles after the change time; 20 entries of
       both lists differ from the list as written
     - The change time ends at the swap, not at the copy's end
   * - ``swaps`` (``QUEUES`` 8): a swap that stops a running walk
     - 5 of 32 change times start a 3-cell frame with 722 ns left where
       ``k * T`` is 873 ns
     - The swap clears the stopped walk's position addition
   * - ``swaps``: admin write 1 to 9 cycles before the change time
     - At 6 cycles, ``CANCELLED`` set and the rewritten entry in service
     - ``swap_now`` needs ``PENDING``, and a cancel in a relocation's first two
       cycles restarts it
   * - ``window``: pieces of 1 to 44 ns at a cycle's end
     - Word 0 at edge n + 276 (bound n + 8); a class open in every entry
       closes
     - The generator joins a piece under 64 ns at the cycle's end with the
       next cycle's entry 0
   * - ``preempt_rules``: express abort word after a 90-byte preemptable cell
     - express abort word between two cells of the preemptable frame
     - Express abort and cut words keep the 124-byte rule
   * - ``preempt_rules``: exact fit behind a preemptable cell (``T`` 598 ns,
       class open 1,300 to 1,750 ns)
     - express frame fed back to back cut behind a preemptable cell
     - A registered guard holds preemptable grants while the locked express
       frame's next cell is due within one cell of its fit
   * - ``preempt_rules``: new first cell into an aborted queue, offsets -8 to
       +8 cycles
     - frame of 6 cells lost 5 cells after a preemptable abort word
     - The discard grant is kept out of any cycle that sends an abort word
   * - ``credit_restart``: second core reset after 2, 4 and 6 initial credit
       cycles
     - ``credit_init`` is 1 at the first edge of a core reset that found it
       high; the sender holds 4 credits for 2 slots
     - ``credit_init`` is low for the first edge of such a reset
   * - ``held_frame``: class closed for good by a swap, 20-cell frame from a
       slow sender
     - frame held 266,241 cycles at its boundary and not cut, the other class
       still waits
     - A frame held 262,144 cycles at a gate that gives its class no room is
       cut with an abort word, counted in ``GATE_OVERRUN``, and its rest is
       discarded

The reference model now refuses an express word of any kind after a
preemptable cell under 124 bytes, and knows the held frame's cut and the
credit restart. With that check, the existing run ``drops`` also fails on the
RTL of run f38, on all four outputs.

One check at first failed on the mended RTL: with a PTP step during the copy,
``PENDING`` cleared 333 to 371 cycles after the change time against the
copy's 300. The engine's walk over the list and its first reads after the
relocation go ahead of the copy on the list port. From the RTL the bound is 1
cycle to the copy's start, 256 port cycles of the copy, at most 128 reads of
the walk and 44 cycles of the generator's reads, 429 in all. A sweep of the
step over the whole copy (1,952 cases at ``QUEUES`` 4: steps forward and back
and new values of ``T``, lists of 1 to 128 entries) gave at most 404 cycles,
and 408 at ``QUEUES`` 8. The interface now states 430 cycles for one
resynchronisation during the copy, and the check holds to that. Two
resynchronisations add up, which was read from the RTL and not measured.

Sign-off takes twelve bench runs at most, so each new run follows a related
run in the same simulation, after a core reset (``+then``): ``lists`` then
``swaps``, ``ptp`` then ``window``, ``express`` then ``preempt_rules``,
``core_reset`` then ``credit_restart``, and ``gates`` then ``held_frame``.
The five pairs pass at ``QUEUES`` 4, and the new runs pass alone at
``QUEUES`` 4 and 8 (``make -f tools/sim.mk bench`` and ``bench-q8``).

Sign-off's function checks on commit e6e1db7 (``--only
lock,design,bench,mutants,coverage`` at eight cores):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 510 s
   note: survivor 3 (all): rtl/jxbar_egress.v:411: u_egress_2.cell_express is never reset
   note: survivor 23 (all): rtl/jxbar_gate.v:1215: u_gate_3.gen_extension[25] stuck at 0 in 'gen_extension != 32'd0'
   note: survivor 29 (all): rtl/jxbar_gate.v:1139: 'slot_valid[0]' stuck at 1
   note: survivor 94 (control): rtl/jxbar_gate.v:778: bit 0 of a constant inverted in 'deep_mode == MODE_IDLE'
   note: survivor 109 (control): rtl/jxbar_gate.v:935: u_gate_0.carry stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Run b41
     - This run
   * - Bench runs passed
     - 12 of 12
     - 12 of 12, five of them with a second test
   * - Mutant survivors, whole design and control
     - 3 and 2
     - 3 and 2 (other mutants than in run b41)
   * - Mutants killed, whole design and control
     - 27 of 30 and 18 of 20
     - 27 of 30 and 18 of 20 (90% each)
   * - Line and branch coverage
     - 98.6% and 97.8%
     - 98.7% and 97.9%
   * - Throughput, latency
     - 17.922 Gb/s, 7 edges
     - 17.922 Gb/s, 7 edges

Not done: the five survivors were not studied and have no new test. The new runs ran with
seed 1 only, and ``credit_restart`` at ``QUEUES`` 4 only. A held frame whose
gate reopens before the limit, and held frames during a PTP step, have no
case.
