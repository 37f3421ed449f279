r72: tests for the survivors of the window of three
===================================================

Sign-off's mutant check on the RTL of the window of three (runs m61 and m71)
caught 22 of the 30 mutants drawn over the whole design, against a bar of 26,
and 17 of 20 in control logic. The survivors of the whole draw were 0, 3, 11,
15, 24, 28, 29 and 31, and of the control draw 94, 110 and 111. Three new
testbench runs answer them. Each is chained behind a short existing run, so
sign-off still runs twelve benches.

.. list-table::
   :header-rows: 1

   * - Run
     - Chained behind
     - Cases
     - Wall time
   * - ``stubs``
     - ``pairs``
     - Cell starts against closes that only a piece under 64 ns gives, on
       output 0 (pieces of 1 to 63 ns, short entries 0 of 64 to 96 ns, and the
       same lists with a 100 ns extension while a swap is pending); frames
       whose close only the engine's walk sees, on output 2; a walk stopped by
       a segment too long to add, on output 0
     - 2.9 s
   * - ``reach``
     - ``fits``
     - A deep fit across a 20 ns piece and the next cycle's first entries on
       output 2; closes more than 34 us after the boundary before them on
       output 2; a swap behind an 8 ns piece with a 33,554,432 ns extension
       on output 3; the copy of 128 entries of 64 ns under a 72 ns cycle on
       output 2
     - 1.8 s
   * - ``resets``
     - ``axi_reset``
     - Core resets with an express cell in flight on output 2 (``ready`` high
       and low) and during a deep-fit frame of class 6 on output 0; after each
       reset the express flags before and after ``COMMIT``, the turn from port
       (N + 1) mod 4, the list registers' reset values and the same deep fits
       again
     - 0.4 s

Each run was tried against sign-off's mutated design of this RTL, built with
the new testbench and selected one mutant at a time:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 11
     - gate engine 2's walk start always takes slot 1's remainder
     - caught by ``stubs``: a frame of class 5 on output 2 started with its
       gate closing 766 ns later, less than 3 T
   * - 15
     - ``open_two`` inverted in gate engine 2's class-6 fit
     - caught by ``reach``: a 25-cell frame of class 6 did not start within
       3 us of its class reopening
   * - 24
     - bit 25 of gate engine 3's extension lost where the piece meets a swap
     - caught by ``reach`` at d = 600, 1,500 and 2,900 ns: a cell reached the
       MAC 542 ns before its class opened
   * - 28
     - bit 14 of a slot's tracked end lost in a one-slot shift, gate engine 2
     - caught by ``reach``: a class-4 cell left 16,322 ns before its class
       opened
   * - 31
     - ``divider_short`` inverted at an emit, gate engine 0
     - caught by ``stubs``: a cell held over a 1 ns piece reached the MAC 9
       edges after the first sample past it, bound 8
   * - 110
     - the stub cache's index compare inverted, gate engine 2
     - caught by ``reach``: ``PENDING`` read clear 331 cycles after the change
       time, bound 300 (267 to 268 without the mutant)
   * - 111
     - gate engine 0's walk carry stuck at 1
     - caught by ``stubs``: an 8-cell frame did not start within 3 us of its
       class reopening
   * - 0
     - ``piece_fresh`` cleared every cycle, gate engine 0
     - not caught
   * - 3
     - egress 2's ``cell_express`` never reset
     - not caught
   * - 29
     - the core reset of gate engine 0's class-6 reach lost
     - not caught
   * - 94
     - gate engine 2's ``deep_entry_gates`` constant compare inverted
     - not caught

With no mutant selected every run passes, at seeds 1 to 6 for the new
chains.

Why four stay:

- Mutant 0 lets a piece enter the window one cycle after it is cut, before
  its remainder is brought below T, so its whole-cell count can be one low for
  less than 63 ns. A fit is then one cell more cautious only for a cell with
  between k T and k T + 63 ns to its close, and the latency rule leaves k T
  plus 16 cycles of room, so no port shows it. Sweeps of 212 frames with 20
  to 63 ns over k T and 160 frames waiting for a piece's close showed no
  difference.
- Mutant 3: every reader of ``cell_express`` is gated by ``busy`` or by a
  valid word, and every branch that sets ``busy`` loads it, so a stale value
  never reaches an output. The port logs of 13,384 cycles were equal with and
  without it, and a bounded comparison of two copies of the egress unit found
  no difference in 722 cycles; the unbounded proof did not finish.
- Mutant 29: synthesis shares one clear between the reach's valid, firm and
  cell count, and that clear also holds while no list is active. A core reset
  stops the list at its first edge, and the synchronizer holds the reset for
  two, so the reach is clear by the second edge either way. The port logs were
  equal.
- Mutant 94: ``deep_gates`` is always 0xFF while the engine runs no list, so
  the inverted compare selects the same value.

These are reasoned, not proved, so they stay listed as survivors.
