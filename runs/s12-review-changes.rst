s12 to s14: layout of the RTL after the second review
=====================================================

The second review changed three things in the RTL: later express cells are
gate-checked and a failing one cuts its frame (R21), the register unit, the
gate engines and the pin registers reset on their clock's edge (R23), and,
after a failing testbench run, the cut needs a firm close while a second
first cell closes the open frame (R25). Each run took the flow from
synthesis to GDS (about four minutes) and ran every sign-off check but the
function group, DRC and LVS.

s12 (RTL of 8e72312, flow of 6853c34). Synthesis gave 58,287 logic cells
against 57,128 before. Every check that ran passed, but setup closed with
almost nothing in hand:

.. code-block:: text

   Startpoint: u_gate_3.gate_fit_register[0]$_SDFF_PP1_
   Endpoint: u_egress_3.cell_last$_DFFE_PP0P_
                                           0.0009   slack (MET)

The path is the output arbitration, which now also selects the locked
express frame's fit and compares it with the cell's own ``k``. The flow
repaired setup to zero, and the flow's extraction reads a few picoseconds
kinder than sign-off's.

s13 (flow of bda4911). Repair after the clock tree now keeps 50 ps in hand.
Sign-off's timing groups then read +0.195 ns setup and +0.020 ns hold.

s14 (RTL of e112b32, the same flow). All 22 checks that ran passed, with
+0.193 ns setup and +0.033 ns hold. The project's clock check failed on the
same layout, though:

.. code-block:: text

   slow: clk 1.746 ns, axi_aclk 1.948 ns at the flops
   FAULT axi_aclk is 0.202 ns from clk
   slow: u_xpoint_0_3.u_sram.u_macro 0.289 ns ahead of its flops

The AXI tree's balance buffers move it about 120 ps a step, and the flow's
estimates put the two trees 67 ps closer than the extraction did, where in
r8 the error had the other sign (137 ps). One SRAM lead fell 107 ps between
estimate and extraction. Commit 73b676d ends the balance with a small step
at 0 to 50 ps and aims the SRAM leads at the middle of their window; the
result is run s15.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Setup (ns)
     - Hold (ns)
     - AXI tree after clk
     - SRAM leads (ns)
   * - r8
     - 57,128
     - +0.238
     - +0.016
     - within 150 ps
     - 0.366 to 0.495
   * - s12
     - 58,287
     - +0.001
     - +0.043
     - not read
     - not read
   * - s13
     - 58,287
     - +0.195
     - +0.020
     - not read
     - not read
   * - s14
     - 58,138
     - +0.193
     - +0.033
     - 202 ps
     - 0.289 to 0.461
