m11: make signoff from a clean checkout, stopped by memory
==========================================================

``make signoff`` ran alone in a fresh clone of commit 586c1ef (RTL of
cf650f9) with an empty build folder and an empty home folder. The flow
rebuilt the routed GDS in about four minutes, and sign-off passed every
check that it finished:

.. code-block:: text

   PASS  lock, design, size, bench, structure, crossings, coverage, equiv,
         placement, grid, antenna, macros, parasitics, electrical, slack,
         corners, mutants, gatesim, power, exceptions, constrained, clocks,
         sdc, rtl, routing, ir, lvs

DRC finished the kit's main, front and well tables and extra rule sets 1, 2,
3 and 5 with no marker, which agrees with run s9 on the same layout. About
two hours into DRC other runs started beside it, the machine's 47 GB ran
out, and the kernel stopped the sign-off process and extra rule set 0. Extra
set 4 (latch-up) was still running; it was stopped by hand since no verdict
could come from it any more. So DRC has no verdict from this run either.

The project's own checks then ran under the same ``make signoff``. All
passed but ``check-clocks``, which could not write its log because a clean
checkout has no ``build/flow/checks`` folder yet:

.. code-block:: text

   /bin/sh: 1: cannot create build/flow/checks/clocks.log: Directory nonexistent

Commit 13cbbde creates the folder and adds ``check-clocks-bad`` to the
list. The other own checks (``check-layout`` and its bad case, the scan
shift through all 16 chains of the stitched and routed netlists and its bad
case, the reset four-state check and its bad case) passed. By then the RTL
had moved on for the second review, so these figures describe the layout of
runs r8 and s9, not the current one.
