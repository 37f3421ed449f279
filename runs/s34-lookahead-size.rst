s34: size of the deep look-ahead
================================

Synthesis of the RTL of release 1.0 (commit ea1f2e9, whose RTL equals that
of 0a05791) and of release 1.1 (commit b306331), both with the synthesis
script of commit 8e0376b (the high effort) at ``QUEUES`` 4. Cells are
counted as the synthesis script counts them, per unit over the flat
netlist, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - logic cells, one gate engine (``u_gate_0``), flops included
     - 9,342
     - 12,436
   * - flops, one gate engine
     - 1,006
     - 1,149
   * - flops, PTP register
     - 64
     - 128
   * - logic cells, the four gate engines
     - 36,084
     - 48,172
   * - logic cells, the block
     - 55,687
     - 68,170
   * - area of cells and macros
     - 2,269,573 um2
     - 2,412,443 um2
   * - slack at synthesis, slow corner (the flow repairs it)
     - -1.66 ns
     - -1.17 ns

The look-ahead costs 3,094 logic cells an engine, or 12,376 for four,
against the 3,000 for four that the budget gave. Removing the copy's walk
after a swap saved 1,672 cells over four engines in a trial synthesis, and
removing the walk's handling of a pending swap 1,764, so neither is a large
part. Four smaller changes made while the RTL was written (the swap compared
after the cycle's cut, one adder for both position loads, the odd class of a
shared pair taking the even one's fit, and one subtraction for the walk's
distance to the cycle's end) took 600 cells off.

Synthesis differs by a few hundred cells from run to run of slightly
different RTL: a trial that removed only the window's exact close at the
walk's start came out 544 cells larger. The figures above are of the
committed RTL.

At global route (run g35, trial T) the design area is 2,746,627 um2, 55.7%
of the core, against 2,546,381 um2 (51.6%) for release 1.0's RTL with
nearly the same flow settings. The look-ahead therefore takes four points of utilization
instead of the two that the outline allows, which stays open.
