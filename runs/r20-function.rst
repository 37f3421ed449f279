r20: function checks after the new mutant tests
===============================================

The same checks as run r17 on the testbench of c4b94bb (the RTL and layout of
run s15 are unchanged), with ``--record``:

.. code-block:: text

   PASS  size, placement, bench, power, parasitics, slack, coverage,
         gatesim, mutants
   SIGNOFF PARTIAL jxbar (not signed off): 9 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r20
   * - Coverage, lines
     - 97.8% (1,290 of 1,319)
     - 98.0% (1,292 of 1,319)
   * - Coverage, branches
     - 97.2% (615 of 633)
     - 97.3% (616 of 633)
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20
   * - Resync after a PTP step, most cycles
     - 299
     - 312 (a step of 2^32 ns)

The control mutant that ignored the upper PTP word is now caught. Four
mutants of the other draw still survive:

.. code-block:: text

   rtl/jxbar_gate.v:973: bit 0 of a constant inverted in '32'd0 - wide_value[31:0]'
       (u_gate_1.seq_remainder)
   rtl/jxbar_egress.v:354: u_egress_2.cell_express is never reset
   rtl/jxbar_xpoint_status.v:181: free_valid stuck at 1 in abort_direct (u_status_1_2)
   rtl/jxbar_egress.v:476: bit 7 of 'gate_overrun + 16'd2' inverted (u_egress_0)

The first and the last are the faults that the new directed tests catch on
outputs 2 and 3, where those tests run; the mutants sit in the gate engine of
output 1 and the scheduler of output 0, where the tests do not run. Running
both tests on every output is the next step for them. The second only
matters while ``valid`` is low, and the third needs a free event that a
legal sender cannot cause; both were listed in run s9.
