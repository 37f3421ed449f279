r21: function checks with the directed tests on every output
============================================================

The same checks as run r20 on the testbench of 8129976, which runs the
wait-and-cut test and the relocation test on all four outputs:

.. code-block:: text

   PASS  size, placement, bench, coverage, power, gatesim, parasitics,
         slack, mutants
   SIGNOFF PARTIAL jxbar (not signed off): 9 passed

Coverage is 98.0% of lines and 97.3% of branches. Mutants: 28 of 30 over
all modules (93.3%) and 20 of 20 in control logic. The two survivors:

.. code-block:: text

   rtl/jxbar_egress.v:354: u_egress_2.cell_express is never reset
   rtl/jxbar_xpoint_status.v:181: u_status_1_2.free_valid stuck at 1 in
       'free_valid && (free_queue == q)', in the logic of abort_direct

``cell_express`` is read only while a cell is being read, which sets it at
the grant, so its reset value never reaches a pin. The second needs a free
event in the same cycle as an abort event for a slot that is not occupied,
which a sender that keeps the credit rule cannot cause. Both were listed in
run s9 and have no test that kills them. The figures in
``runs/signoff.csv`` are unchanged from run r20.
