m22: make signoff from a clean checkout, with a DRC verdict
===========================================================

``make signoff`` ran alone in a fresh clone of commit 5362114 (RTL of
e112b32, flow of 73b676d) with an empty build folder and an empty home
folder, sign-off at its default of four cores. The flow rebuilt the routed
GDS in about four minutes; the routed DEF is byte for byte the one of runs
s15, d16 and m19 (sha256 6d63e6c2...).

Sign-off ran every check. All passed but two, and both failures were
bookkeeping, not the design:

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, crossings, equiv,
         antenna, grid, coverage, macros, parasitics, electrical, slack,
         corners, mutants, gatesim, exceptions, power, constrained, clocks,
         sdc, rtl, routing, ir, lvs, goals
   FAIL  drc          3 of 4 items passed, 7448 s
         fail pending/*: nothing fails under the pending row jxbar:drc: remove the row
   FAIL  record       15 of 16 items passed, 0 s
         fail listed: 5 figures are not in runs/signoff.csv (--record writes them):
         excepted_endpoints, exceptions, max_delays_ns, timed_endpoints, wire_length_um
   SIGNOFF FAIL jxbar (not signed off): 28 passed; failed: drc, record;
         not applicable: frozen, rebuilt, levels, faults

DRC finished for the first time on this block. Every part of the kit's deck
(862 rules) gave no marker; the deck's note says density was not checked,
and the SRAMs are the kit's black boxes:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Markers
   * - main (back end), front end, wells
     - 8.6 min, 9.2 min, 13.6 min
     - 0
   * - extra rule sets 1, 2, 3, 5
     - 21, 18, 19, 10 min
     - 0
   * - extra rule set 0
     - 1 h 15 min
     - 0
   * - extra rule set 4 (latch-up LU.c and LU.c1, flat, one core)
     - 1 h 53 min
     - 0

In run d16 the same parts took about twice as long and set 4 did not end
in three hours; other runs shared the machine then. Here the parts ran
four at a time, so DRC took 2 h 4 min. ``make signoff`` now gives sign-off
eight cores (commit 7dfd332); run s25 showed that DRC still runs four parts
at a time with them.

The two failures were mended without touching the design: the DRC row left
``signoff/pending``, and run r24 (``--only routing,exceptions,constrained
--record`` on the same layout) wrote the five figures, which agree with
this run's (wire length 5.6295e6 um, 41,426 timed endpoints, 6 exceptions
on 16 endpoints, max delays 7.142 ns). Run s25 repeats the whole sign-off
with both changes.

The project's own checks then passed under the same ``make signoff``, and
each bad case failed as it must:

.. code-block:: text

   make check-clocks      slow: clk 1.725 ns, axi_aclk 1.819 ns; clock targets hold
   make check-clocks-bad  the clock check fails on the layout without a tree, as it must
   make check-layout      floorplan check: passed
   make check-layout-bad  FAIL hold buffers take 46.51% of cell area, at or over 10%
   make scan-shift        34 passed, 0 failed (16 chains, stitched and routed)
   make scan-shift-bad    2 passed, 0 failed (the cut chain 5 alone fails)
   make reset-x           41 control outputs known, RTL and synthesized netlist
   make reset-x-bad       FAIL bad: 5 of 41 control outputs unknown
   make reset-edge        every port, crossing and list SRAM input only on its clock's edge
   make reset-edge-bad    FAIL eg0_valid changed at 777.207 ns between edges

``make eco`` rebuilt the ECO revision from the clean base, with a DEF byte
for byte the one of run e23 (sha256 a62173d8...). The ECO's own sign-off,
the last step of ``make signoff``, was stopped by hand as it started, since
run e23 was judging that same ECO layout
and two sign-offs with DRC do not fit the machine's memory side by side;
``make signoff`` therefore ended with exit 2.
