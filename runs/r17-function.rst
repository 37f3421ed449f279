r17: function checks and figure record of the reviewed design
=============================================================

Sign-off's function group, the size and placement checks and the timing and
power figures on the RTL of e112b32, the testbench of 73a9176 and the layout
of run s15, written to ``runs/signoff.csv`` with ``--record``:

.. code-block:: text

   PASS  size, placement, coverage, bench, gatesim, parasitics, slack,
         power, mutants
   SIGNOFF PARTIAL jxbar (not signed off): 9 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Coverage, lines and branches
     - 97.8% (1,290 of 1,319), 97.2% (615 of 633)
   * - Mutants, all modules and control logic
     - 26 of 30 (86.7%), 19 of 20 (95%)
   * - Gate simulation
     - every run on the synthesized and final netlists, from three random
       starts and from all ones
   * - Testbench figures
     - 17.922 Gb/s, latency 7 cycles, resync after a PTP step 299 cycles

The mutants that survived:

.. code-block:: text

   rtl/jxbar_gate.v:973: bit 0 of a constant inverted in '32'd0 - wide_value[31:0]'
   rtl/jxbar_egress.v:354: u_egress_2.cell_express is never reset
   rtl/jxbar_xpoint_status.v:181: free_valid stuck at 1 in abort_direct
   rtl/jxbar_egress.v:476: bit 7 of 'gate_overrun + 16'd2' inverted
   rtl/jxbar_gate.v:192: u_gate_0.high_same stuck at 1

The fourth is new with the express cut: no testbench case makes a
preemptable frame start to wait and an express frame get cut on one output
in one cycle, so the counter's step of two is never taken (coverage lists
the same line). The others were listed in run s9.
