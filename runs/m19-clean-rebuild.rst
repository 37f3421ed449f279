m19: clean rebuild of the current design and the project's own checks
======================================================================

A fresh clone of commit 13cbbde with an empty build folder and home folder
ran ``make finish``, the project's own checks one after the other, and
``make eco``, as ``make signoff`` runs them (sign-off itself was left out,
because run d16 held most of the machine's memory in DRC on the same
layout). The synthesized netlist, the final netlist and the routed DEF came
out byte for byte equal to those that runs s15, r17 and d16 judged:

.. code-block:: text

   752bcd19...  build/flow/synth/jxbar.v
   3f8edcf8...  build/flow/results/ihp-sg13g2/jxbar/base/6_final.v
   6d63e6c2...  build/flow/results/ihp-sg13g2/jxbar/base/6_final.def

Every own check passed, and each bad case failed as it must:

.. code-block:: text

   make check-clocks      axi_aclk 1.819 ns against clk 1.725 ns; clock targets hold
   make check-clocks-bad  the clock check fails on the layout without a tree, as it must
   make check-layout      floorplan check: passed (hold buffers 1.07% of cell area)
   make check-layout-bad  FAIL hold buffers take 46.51% of cell area, at or over 10%
   make scan-shift        34 passed, 0 failed (16 chains, stitched and routed)
   make scan-shift-bad    FAIL chain 5: 652 flops on clk, 401 of 795 bits wrong
   make reset-x           41 control outputs known, RTL and synthesized netlist
   make reset-x-bad       FAIL bad: 5 of 41 control outputs unknown
   make reset-edge        every port, crossing and list SRAM input only on its clock's edge
   make reset-edge-bad    FAIL eg0_valid changed at 777.207 ns between edges

``make eco`` then rebuilt the ECO revision from the clean base in about ten
minutes (most of it sign-off's extraction of the base), with 448 cells added
and an ECO DEF byte for byte equal to run e18's.
