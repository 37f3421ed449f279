s25: whole sign-off of the routed block, SIGNOFF PASS
=====================================================

A fresh clone of commit 51fed13 (RTL of e112b32, flow of 73b676d; the
pending list without the DRC row and ``runs/signoff.csv`` with the five
figures of run r24) with an empty build folder and an empty home folder
ran ``make finish`` and then ``signoff run signoff/jxbar.toml -j 8``, the
first two steps of ``make signoff``. The flow rebuilt the routed DEF byte for
byte as in runs s15, d16, m19 and m22 (sha256 6d63e6c2...). The run took
2 h 16 min from the empty folder, DRC 2 h 12 min of it, and ran beside the
ECO's runs (the DRC of e23, then e26 and e27):

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, placement,
         coverage, grid, antenna, macros, parasitics, electrical, slack,
         corners, gatesim, power, exceptions, constrained, clocks, sdc, rtl,
         routing, ir, mutants
   PASS  lvs          11 of 11 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 7940 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks not applicable say why: nothing is frozen in the base
configuration, no committed view is listed for rebuilding, no macro is a
hardened block of the project, and no project fault is listed. Notes that
sign-off printed with its passes, and what they leave out:

.. code-block:: text

   drc     black boxes, not checked inside: the kit's two SRAMs; density was
           not checked
   lvs     black boxes, not checked inside: the kit's two SRAMs
   equiv   compared only with scan_en = 0; scan_out[0..15] not compared
   ir      static, with ideal supplies: VDD and VSS over their 36 pin shapes
           on TopMetal1
   power   activity from a run without cell delays, so glitch power is
           left out
   mutants survivors rtl/jxbar_egress.v:354 (cell_express never reset) and
           rtl/jxbar_xpoint_status.v:181 (free_valid stuck at 1), as in r21

The nine DRC parts, four at a time although the run had eight cores:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Markers
   * - main (back end), front end, wells
     - 8.8 min, 10.8 min, 15.1 min
     - 0
   * - extra rule sets 1, 2, 3, 5
     - 21, 18, 22, 12 min
     - 0
   * - extra rule set 0
     - 1 h 22 min
     - 0
   * - extra rule set 4 (latch-up)
     - 2 h 2 min
     - 0

Figures (sign-off's, as recorded in ``runs/signoff.csv``): setup +0.271 ns
at the slow corner and hold +0.059 ns at the fast corner in both modes,
17.922 Gb/s and 7 cycles of latency on the bench, 80.9 mW, cell area
1.220 mm2 in a 5.024 mm2 die, 41,426 timed endpoints with 6 exceptions on
16 of them. The open items of ``signoff/pending`` are the project's own rows
(the cell count against the specification's, the locked cell limit, and
the global-route overflow), which sign-off does not judge; they stay open.
