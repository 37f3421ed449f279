p1: first placement of the full netlist
=======================================

The first synthesis of the whole block (QUEUES 8) gave 73,823 cells, of which
71,398 are logic cells with buffers and ties aside, and 11,333 registers. The
plan counted 31,000 logic cells and 6,380 flops. The gate engines alone took
45,848 cells, against 6,800 planned.

.. list-table:: Logic cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - gate engines
     - 45,848
     - 6,800
   * - output schedulers
     - 11,012
     - 5,500
   * - queue status
     - 5,512
     - 5,000
   * - ingress units
     - 5,262
     - 3,000
   * - register unit
     - 1,947
     - 5,000
   * - crosspoint channels
     - 912
     - 4,200
   * - top, PTP, reset synchronizers
     - 905
     - 1,500

We sized the die from the measured area to 1962.72 by 2942.10 um (height over
width 1.499) and placed globally with scan flops, clock gates, 5% derates and
200 ps setup uncertainty. Utilization of cells and macros over the core was
48.9%. Setup WNS at the slow corner was -0.266 ns, TNS -1.013 ns, over seven
endpoints, all inside the gate engines:

.. code-block:: text

   u_gate_3.seq_state[2] -> u_gate_3.change_overtaken      -0.266
   u_gate_3.seq_state[2] -> u_gate_3.locate_swap_soon      -0.261
   u_status_3_0.grant_slot[0] -> u_egress_0.count_mismatch  -0.096

Hold at the fast corner was -0.676 ns before any hold repair, and -0.27 ns into
the SRAM write pins, close to the plan's estimate.

The run decided two things. The gate engine had to be reworked for area before
anything else, and ten scan chains of 700 flops could not hold 11,000 flops.
Detailed routing was not attempted.
