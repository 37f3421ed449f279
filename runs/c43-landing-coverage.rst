c43: landing check with coverage
================================

The landing check ran sign-off's function checks without coverage, although
the RTL is frozen. From commit 506b422 ``make ci`` runs sign-off with
``--only lock,design,bench,mutants,coverage`` on eight cores. We ran
``.ci/run`` on a clean clone of 506b422 with an empty HOME. It ended with
status 0 in 16 min 46 s.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 338 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Coverage in the landing check
     - not run
     - PASS, 74 s
   * - Landing check time
     - 30 min (clean clone of 825acfd)
     - 16 min 46 s

The lock check was not applicable in the clone, since the locked limits were
not beside it. The coverage figures themselves (lines and branches) were not
read from this run's report; run b41 gives 98.6% and 97.8%.
