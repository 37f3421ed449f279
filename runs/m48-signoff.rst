m48: sign-off of both revisions on the layout of run f47
=========================================================

Sign-off ran in the working checkout of commit a607fac, on the routed layout
of run f47 that the flow had built there, and not as one ``make signoff``
from a clean clone: one after the other, the two revisions take about two
hours, and ``make signoff`` runs them in turn after the whole flow. The
locked limits stood beside the checkout, so ``lock`` ran.

Base, first run (``signoff run signoff/jxbar.toml -j 8``, 58 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 156 s
   PASS  bench        16 of 16 items passed, 414 s
   PASS  electrical   19 of 19 items passed, 590 s
   PASS  slack        39 of 39 items passed, 595 s
   PASS  lvs          11 of 11 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  gatesim      24 of 24 items passed, 1274 s
   PASS  mutants      2 of 2 items passed, 1713 s
   PASS  drc          3 of 3 items passed, 3450 s
   FAIL  record       16 of 21 items passed, 0 s
           fail cell_area_um2: 1.4926e+06, recorded as 1.4205e+06 (within 2.84e+04)
           fail power_mw: 90.054, recorded as 87.193 (within 1.74)
           fail synth_cells: 75473, recorded as 72055 (within 1.44e+03)
           fail timed_endpoints: 45794, recorded as 44450 (within 889)
           fail wire_length_um: 7.4491e+06, recorded as 6.9858e+06 (within 1.4e+05)
   SIGNOFF FAIL jxbar (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed. ``record`` failed only because
``runs/signoff.csv`` still held the figures of run f38, which the mends and
the new layout move by 4 to 7%. A run with ``--record --only
bench,size,placement,routing,power,slack,exceptions,constrained`` then wrote
this layout's figures (commit f52c8ed).

Figures of the base (first run): setup +0.122 ns at the slow corner, hold
+0.105 ns at the fast corner, worst transition 0.899 ns (limit 1.0 ns), static
IR drop 0.192% on VDD and 0.160% on VSS fed at the TopMetal1 pins, 90.1 mW,
DRC with no marker over the kit's nine deck parts, LVS clean with the SRAMs as
the kit's black boxes, line and branch coverage 98.7% and 97.9%, and mutants
27 of 30 and 18 of 20.

A second whole run of the base, after the figures were recorded, was
stopped by a memory guard of our own when both revisions' sign-offs ran
side by side. The third ran alone beside the landing check:

.. code-block:: text

   signoff run signoff/jxbar.toml -j 8
   PASS  mutants      2 of 2 items passed, 1715 s
   PASS  drc          3 of 3 items passed, 3105 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (64 minutes)

The ECO revision's first run started beside the base's and was killed by the
kernel for lack of memory after its ``frozen`` check, while a testbench build
also ran. The second was stopped by a memory guard of our own at 1 GB free.
The third ran with ``--record``, beside the base's record run and its second
run.

.. code-block:: text

   signoff run signoff/jxbar_eco.toml -j 8 --record
   PASS  frozen       9 of 9 items passed, 464 s
   PASS  lvs          11 of 11 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 3347 s
   SIGNOFF PASS jxbar_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   (64 minutes)

Figures of the ECO revision: setup +0.114 ns, hold +0.085 ns with the ECO's
60 ps of hold uncertainty, worst transition 0.569 ns (limit 0.7 ns), static IR
drop 0.192% and 0.160%, 90.1 mW, DRC with no marker and LVS clean. The run
wrote its figures to ``runs/signoff.csv``, so its ``record`` check was not
applicable.

The ECO itself added 191 buffers and resized and moved no cell (``make eco``:
routed setup +0.236 ns, hold +0.087 ns by the flow's timer, no pin over the
0.7 ns limit).

Own checks on the same layout: ``scan-shift`` (base), ``scan-shift-eco``,
``reset-x`` and ``reset-edge``, each with its bad case, pass.
``check-layout`` and the floorplan part of ``eco-checks`` fail on the
utilization (57.8%), ``margin`` on one track, and ``check-clocks`` on three
SRAM clock leads, on the base and on the ECO revision alike (run f44).
Sign-off's release runs were not run.

Landing check (run c49): ``.ci/run`` on a clean clone of commit 841a4c9 with an
empty home folder ended with status 0 in 18 min 44 s. Its function sign-off
gave design, bench (16 of 16, 121 s), coverage and mutants (483 s) PASS, and
``lock`` not applicable, since the locked limits were not beside the clone.
