m10: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit fcddc47 with an empty build
folder. Synthesis and the whole flow to GDS took about three minutes, and the
synthesized and final netlists came out byte for byte equal to those of run
r8, so the layout is r8's.

Sign-off then passed every check it reached, the structure check included
now that the ignored AXI address bits are listed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, placement, equiv,
         crossings, antenna, grid, gatesim, macros, parasitics, mutants,
         electrical, slack, corners, power, rtl, exceptions, clocks,
         constrained, sdc, ir, routing

It was stopped by hand in DRC and LVS after 30 minutes. Run s9 was in its own
DRC at the same time, and the two together left under 2 GB of the machine's
47 GB free, so one of them had to go, and s9 was nearer its end. The LVS line
of this run (magic ended by the signal) is an effect of that stop. DRC and LVS
of the same layout are s9's. The project's own scripts were not reached in
this run; they were run one by one on the r8 layout (see the README).
