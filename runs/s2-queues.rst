s2: cell count after the gate engine rework, and the choice of QUEUES
=====================================================================

The gate engine was reworked for area (lookahead cut from four entries to two,
clock gates on its wide registers, the swap truncation folded into the general
relocation). One engine went from 11,942 to 9,184 cells and from 1,141 to 1,021
flops in unit synthesis. We then synthesized the whole block at both ends of
the accepted range of QUEUES.

.. list-table:: Logic cells, buffers and ties aside
   :header-rows: 1

   * - Unit
     - QUEUES 8
     - QUEUES 4
   * - gate engines
     - 35,696
     - 34,460
   * - output schedulers
     - 11,045
     - 7,411
   * - queue status
     - 5,508
     - 3,311
   * - ingress units
     - 5,266
     - 3,680
   * - register unit
     - 1,915
     - 1,881
   * - crosspoint channels
     - 912
     - 912
   * - the rest
     - 933
     - 639
   * - total
     - 61,275
     - 52,294

Both are far over the specification's 31,000. QUEUES 4 comes nearest, so it is
the delivered value. The gate engines still hold two thirds of the block, and
neither figure is brought to the plan by padding or by removing function.
