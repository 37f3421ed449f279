r8: routed layout of the current netlist
========================================

The flow of commit 885affe on the RTL of commit cf650f9, synthesized at
QUEUES 4 to 57,128 logic cells, reached GDS with no router violation and no
antenna violation. A second run gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1825.92 by 2737.98 um (height over width 1.500)
   * - Standard cells
     - 75,199, 1.194 mm2
   * - Utilization of cells and macros over the core
     - 51.97%
   * - Hold buffers
     - 1,161, about 1% of cell area
   * - Global route, edges over adjusted capacity
     - 21
   * - Setup slack, sign-off, slow / typical / fast
     - +0.238 / +1.948 / +2.364 ns
   * - Hold slack, sign-off, fast / typical / slow
     - +0.016 / +0.131 / +0.094 ns
   * - Clock slew at typical, skew, port skew
     - 98.9 ps, 0.329 ns, 0.174 ns
   * - SRAM clock lead over neighbouring flops
     - 0.366 to 0.495 ns (sign-off extraction)

.. code-block:: text

   PASS  slack
   PASS  electrical
   PASS  clocks

At placement the flow's timer read setup WNS +0.376 ns in ``func`` at the slow
corner (ideal clocks, estimated wires, scan flops, clock gates, 5% derates and
200 ps uncertainty), and hold -0.674 ns before hold repair.

Hold at the fast corner has only 16 ps, so the ECO revision's 60 ps hold
uncertainty will need repair. Only the timing groups of sign-off were run
here.
