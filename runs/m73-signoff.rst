m73: sign-off of both revisions of the layout of run f70
========================================================

Sign-off ran in the working checkout on the routed base of run f70 and on
the ECO that ``make eco`` built on it, with the locked limits beside it.

First pass (run m71, commit 03cf332)
------------------------------------

The base ran alone (``signoff run signoff/jxbar.toml -j 8``, 68 minutes). A
first start of the ECO revision beside it was stopped by our own memory guard
at 6:51 while testbench builds ran too; it then ran alone after the base
(``-j 8``, 55 minutes).

.. code-block:: text

   base:  FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught
          FAIL  record   fail setup_slack_ns: 0.13197, recorded as -0.16239
          SIGNOFF FAIL jxbar (not signed off): 28 passed; failed: mutants, record
   ECO:   FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught
          FAIL  record   5 figures are not in runs/signoff.csv; cell_area_um2,
                         power_mw, synth_cells, timed_endpoints, wire_length_um
          SIGNOFF FAIL jxbar_eco (not signed off): 29 passed; failed: mutants, record

Every layout check passed on both revisions: slack, electrical, DRC with no
marker, LVS, IR, antennas, the grid, and the ECO's frozen table (306 cells
added, none resized or moved). The tests of run r72 followed for the
mutants. Sign-off's function checks on commit c7d7999 (``--only
lock,design,bench,mutants,coverage``, 8 minutes) then passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 495 s

with 27 of 30 mutants caught over the whole design and 19 of 20 in control
logic. The record runs (``--record --only
bench,size,placement,routing,power,slack,exceptions,constrained``) wrote the
figures of both revisions to ``runs/signoff.csv`` (commit 5ac5d57).

Final pass (run m73, commit 5ac5d57)
------------------------------------

The base ran beside the ECO revision (``-j 7`` and ``-j 6``), in 52 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2447 s
   PASS  drc          3 of 3 items passed, 3094 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS jxbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's first start stopped with no verdict after its grid check,
at the moment ``make views`` started another sign-off run of the same
configuration (``--only parasitics``) beside it; the cause was not traced
further, and runs of one configuration are not started side by side since.
It then ran again (``-j 8``) beside the landing check of run c74:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 3208 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS jxbar_eco: 31 passed; not applicable: rebuilt, levels, faults

Landing check (run c74): ``.ci/run`` on a clean clone of commit 41027ef, the
merge of this work into main, with an empty home folder, ended with status 0
in 31 minutes 27 seconds, beside the ECO revision's sign-off. The commits
after it change only the README and the run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup, slow corner
     - +0.132 ns
     - +0.126 ns
   * - Hold, fast corner (40 ps base, 60 ps ECO)
     - +0.100 ns
     - +0.080 ns
   * - Worst transition, slow corner (limit 1.0 and 0.7 ns)
     - 0.869 ns
     - 0.590 ns
   * - Static IR drop, VDD and VSS
     - 0.231%, 0.144%
     - 0.231%, 0.146%
   * - Power
     - 94.5 mW
     - 94.6 mW
   * - Cell area, utilization
     - 1.629 mm2, 60.5%
     - 1.631 mm2, 60.6%
   * - DRC, LVS
     - no marker, clean
     - no marker, clean
   * - Line and branch coverage
     - 99.0%, 98.2%
     - 99.0%, 98.2%
   * - Mutants, whole design and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Against run m61 on the layout of run f60, setup moved from -0.162 ns to
+0.132 ns. The flow now reads the routed layout at sign-off's RC corners
(run f70) and read +0.052 ns, so it stays about 80 ps more pessimistic than
sign-off on this layout.

Own checks on run f70: ``make check-clocks`` passed (clk 1.859 ns, axi_aclk
1.881 ns at the flops, slow corner), ``make scan-shift`` passed all 36 items
(17 chains each in the placed and the routed netlist, and both traces),
``make scan-shift-bad`` failed on its cut chain as it must, and ``make
check-floorplan`` passed with utilization as its one listed miss. ``make
check-layout`` fails on utilization alone (60.5%) and ``make margin`` on 29
tracks, as ``signoff/pending`` lists. On the ECO revision, ``make
eco-checks`` stopped at its floorplan check, which fails on utilization alone
(60.6%); its clock check and its scan shift, run on their own after it,
passed (the same insertion delays, and 18 of 18 items). The views are run
v74.
