e23: sign-off of the ECO revision, with DRC, LVS and the function group
======================================================================

The ECO revision of run e18, rebuilt by ``make eco`` from the routed base of
run s15 (commit b818139; the ECO DEF is the one that run m22 rebuilt from a
clean checkout, sha256 a62173d8...), was judged by its own configuration in
two runs side by side with run m22: every check but DRC at four cores, then
DRC alone.

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, crossings, equiv,
         antenna, grid, coverage, macros, parasitics, electrical, slack,
         corners, mutants, gatesim, exceptions, power, constrained, clocks,
         sdc, rtl, routing, ir, lvs, frozen
   SIGNOFF PARTIAL jxbar_eco (not signed off): 28 passed;
         not run: drc, rebuilt, levels, goals, faults, record

The DRC run, with the nine parts of the kit's deck four at a time:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7455 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked

Every part gave no marker: main 9 min, front end 10 min, wells 14 min,
extra sets 1, 2, 3 and 5 in 13 to 22 min, extra set 0 in 1 h 17 min and
the latch-up set 4 in 1 h 59 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run m22)
     - ECO (run e23)
   * - Setup, ``func``, slow / typical / fast
     - +0.271 / +1.912 / +2.370 ns
     - +0.309 / +1.911 / +2.361 ns
   * - Hold, ``func`` and ``shift``, fast (uncertainty)
     - +0.059 ns (40 ps)
     - +0.070 ns (60 ps)
   * - Worst slew, slow corner, against the limit
     - 0.861 ns (1.0)
     - 0.582 ns on ``ig2_credit_valid[1]`` (0.7)
   * - Cells added, resized, moved; nets rerouted
     -
     - 448, 0, 0; 1,044
   * - Cell area, utilization
     - 1.220 mm2, 52.2%
     - 1.224 mm2, 52.3%
   * - Power, static IR drop
     - 80.9 mW, 0.046%
     - 81.0 mW, 0.045%
   * - Lines, branches, mutants (all, control)
     - 98.0%, 97.3%, 28 of 30, 20 of 20
     - the same (the RTL and bench are the base's)
   * - LVS
     - pass
     - pass, 11 of 11 items

The mutants that survive are the base's two (``cell_express`` never reset in
``u_egress_2``, and ``free_valid`` stuck at 1 in ``u_status_1_2``), listed
with their reasons in run r21.

The project's own checks on the ECO (``make eco-checks``, new in commit
b818139) passed on the same database:

.. code-block:: text

   floorplan check: passed; hold buffers 1203, 14274 um2, 1.17% of cell area
   slow: clk 1.726 ns, axi_aclk 1.819 ns at the flops; clock targets hold
   scan-shift-eco: 16 chains traced as stitched, 17 passed, 0 failed

Run e26 (``--only bench,size,placement,routing,power,slack,exceptions,constrained --record``)
then wrote the ECO's figures to ``runs/signoff.csv``.

e27: whole sign-off of the ECO revision, SIGNOFF PASS
-----------------------------------------------------

A fresh clone of commit d09293c with an empty build folder and an empty
home folder ran ``make eco-signoff SIGNOFF_CORES=4`` (four cores, not the
pinned eight, to leave memory for run s25 beside it). ``make eco`` built the
missing routed base first, then the ECO, with the same ECO DEF (sha256
a62173d8...). Sign-off ran every check in one run and ended 2 h 48 min
after it started; the latch-up DRC part alone took 2 h 12 min:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, placement, frozen,
         antenna, coverage, grid, power, bench, electrical, parasitics,
         slack, corners, exceptions, constrained, clocks, sdc, routing, ir,
         macros, rtl, gatesim, mutants
   PASS  lvs          11 of 11 items passed, 2212 s
   PASS  drc          3 of 3 items passed, 10100 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar_eco: 31 passed; not applicable: rebuilt, levels, faults

All nine DRC parts gave no marker. The notes are those of run s25: the
SRAMs are the kit's black boxes in DRC and LVS, DRC density was not
checked, and the same two mutants survive.
