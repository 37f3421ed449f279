s9: first whole sign-off of the routed layout
=============================================

The whole sign-off ran on the routed layout of run r8 in both modes and at
every corner, with the configuration of commit e287f21.

.. code-block:: text

   PASS  lock, design, size, bench, equiv, crossings, coverage, placement,
         antenna, grid, parasitics, electrical, slack, corners, gatesim,
         macros, power, exceptions, rtl, constrained, clocks, sdc, routing,
         ir, mutants, lvs
   FAIL  structure    fail unread_input: 4 unread inputs not listed under
                      [[allow]] what = "unread_input": s_axi_araddr[0],
                      s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast, ``func``
     - +0.238 / +1.948 / +2.364 ns
   * - Hold slack, fast / typical / slow
     - +0.016 / +0.131 / +0.094 ns
   * - Clock latency, skew, port skew, clock slew
     - 1.92 ns, 0.329 ns, 0.174 ns, 98.9 ps
   * - Power on the workload
     - 79.8 mW
   * - Static IR drop, VDD / VSS
     - 0.05% / 0.04%
   * - Coverage, lines / branches
     - 97.9% / 97.2%
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20

DRC ran the kit's deck in nine parts. The main, front-end and well tables and
extra rule sets 0 to 3 and 5 found no error. Extra set 4 (the latch-up rules
LU.c and LU.c1), which runs flat on one core, had not finished after more
than two hours, so the DRC check is not finished and stands open.

The structure failure is by design: registers are 32-bit words, and the
register map ignores address bits 1:0. They are now listed with that reason
(commit 881406f), and run m10 passed structure.

The IR figure rests on ideal supplies at the 36 TopMetal1 pin shapes of each
rail, so it says little about the chip's feed. Four mutants survive: a 1 ns
shift in a relocation, a register that is never reset but only matters while
``valid`` is low, a stale free that a legal sender cannot produce, and a
divider step register that is never reset.
