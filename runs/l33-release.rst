l33: release runs of both revisions
===================================

After the clean sign-off of run m30, sign-off's release run judged both
revisions: ``signoff run --release``, which applies the release bars and lets
no item stay open. Both ran in the working checkout of commit 0cf5156, next to
the locked limits, on the layouts that run m30 had rebuilt byte for byte
(routed DEF sha256 fb7ade47...). No input of sign-off differs from commit
45cda85: the commits between change the views, the integration notes and the
IR analysis. The ECO revision's run started 30 seconds after the base's and
ran beside it, since neither runs the kit's extra DRC rules.

.. code-block:: text

   signoff run signoff/jxbar.toml --release -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1440 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (24 min 4 s)

   signoff run signoff/jxbar_eco.toml --release -j 4
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 598 s
   PASS  drc          3 of 3 items passed, 2032 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar_eco: 31 passed; not applicable: rebuilt, levels, faults
   (34 min 40 s)

A release over 10,000 cells runs the main part of the kit's deck (590
rules) and leaves out the extra ones, so the latch-up and other extra rules
stand on run m30, where all nine parts (862 rules) gave no marker on both
revisions. Here ``lock`` compared the project's limits with the locked ones
and passed, which the clean clone of run m30 could not do.

Two runs with ``--record`` then wrote the figures of this layout into
``runs/signoff.csv`` (the bench, size, placement, routing, power, slack,
exceptions and constrained checks of each configuration), since the file
still held those of runs s25 and e26.

Release 1.0 is the commit tagged ``v1.0``. Run m30 signs it off and run l33
releases it. What stays open is listed in the README and in
``signoff/pending``.
