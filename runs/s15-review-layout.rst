s15: layout after the second review
===================================

The RTL of e112b32 with the flow of 73b676d, which balances ``axi_aclk`` to
0 to 50 ps after ``clk`` and aims the SRAM clock leads at 0.41 ns (see
:doc:`s12-review-changes`). Synthesis gave 58,138 logic cells. The flow took
about four minutes to GDS, with 21 tracks over capacity on 19 global-route
edges and no violation after detailed routing. Sign-off ran every check but
the function group, DRC and LVS:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, equiv, placement, grid,
         antenna, macros, rtl, electrical, parasitics, slack, corners, power,
         exceptions, constrained, clocks, sdc, ir, routing
   SIGNOFF PARTIAL jxbar (not signed off): 22 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 1,829.8 by 2,745.5 um (1.500), 1,809.6 by 2,721.6 um
   * - Standard cells, utilization of cells and macros over the core
     - 77,481 cells, 1.220 mm2, 52.2%
   * - Setup slack, slow / typical / fast (``func``)
     - +0.271 / +1.912 / +2.370 ns
   * - Hold slack, fast / typical / slow (``func``)
     - +0.059 / +0.112 / +0.123 ns
   * - Clock latency, skew, port skew, slew at typical
     - 1.917 ns, 0.307 ns, 0.145 ns, 102.6 ps
   * - Worst data slew, slow corner
     - 0.861 ns at ``u_ingress_0.word_data[24]``
   * - Power, IR drop
     - 80.9 mW, 0.046% (ideal supplies at the TopMetal1 pins)
   * - Hold buffers (``make check-layout``)
     - 1,044, 1.07% of cell area

The project's own checks on the same layout: ``make check-clocks`` passes
(``axi_aclk`` +0.094 ns after ``clk``, SRAM leads 0.327 to 0.464 ns),
``make check-layout`` passes with 16 chains (14 of 652 or 653 flops on
``clk``, two of 126 on ``axi_aclk``).

The worst data slew of 0.861 ns meets the base revision's 1.0 ns and misses
the ECO revision's 0.7 ns, and hold at the fast corner has 59 ps with the
base's 40 ps uncertainty, so the ECO revision has little hold to repair.
