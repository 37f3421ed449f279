m42: clean make signoff of release 1.1
======================================

``make signoff`` ran on a fresh clone of commit 6f34471,
with an empty build folder and an empty home folder, and with the locked
limits beside the clone, so that ``lock`` was judged. Other runs shared the
machine. The flow rebuilt the routed DEF of run f38 byte for byte (sha256
9938d61a...). Sign-off of the base ended in SIGNOFF PASS with 30 checks
passed, ``lock`` and ``record`` among them.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - From
     - Time
   * - synthesis
     - 16:08:04
     - 1 min 29 s
   * - flow to the routed GDS
     - 16:09:33
     - 5 min 10 s
   * - sign-off of ``jxbar``
     - 16:14:43
     - 2 h 20 min 42 s (DRC 8,433 s)
   * - own checks and their bad cases, the ECO revision and its own checks
     - 18:35:25
     - see below
   * - sign-off of ``jxbar_eco``
     - after the ECO's own checks
     - had not ended when this record was written

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 2266 s
   PASS  gatesim      24 of 24 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 8433 s
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 2423 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the base
----------------------

.. code-block:: text

   make check-clocks       slow: clk 1.742 ns, axi_aclk 1.808 ns at the flops
                           clock targets hold
   make check-clocks-bad   the clock check fails on the layout without a tree, as it must
   make check-layout       FAIL utilization 56.3% is outside 52 +- 4%
                           hold buffers 1465, 16030 um2, 1.13% of cell area
   make check-layout-bad   FAIL hold buffers take 49.46% of cell area, at or over 10%
   make scan-shift         34 passed, 0 failed (both traces, 16 chains placed and routed)
   make scan-shift-bad     PASS broken bench: FAIL chain 5: 658 flops on clk, 403 of 799 bits wrong
   make reset-x            PASS rtl, PASS synth: 41 control outputs known over 419 samples
   make reset-x-bad        FAIL bad: 5 of 41 control outputs unknown
   make reset-edge         PASS rtl, PASS synth: every port changed only on its own clock's edge
   make reset-edge-bad     FAIL eg0_valid changed at 777.207 ns between edges
   make eco-checks         eco: 166 cells added, 0 resized; largest move of a base cell 0.00 um
                           eco: routed setup 0.363 ns, hold 0.067 ns, 0 pins over the transition limit
                           FAIL utilization 56.3% is outside 52 +- 4%

``make check-layout`` fails on the utilization alone, which stays open
(``signoff/pending``), so ``make signoff`` cannot end with status 0 on this
layout. ``make eco-checks`` stops at the same floorplan check, after the ECO
was built (by 18:52:49). The ECO's DEF equals that of run s39 (sha256
1ff25ba3...), on which the ECO's clock check and scan shift passed.

Not finished
------------

Sign-off of the ECO revision in this clone started after the own checks and
needs about two and a half hours, more than was left of the session, so its
verdict is not part of this record. The ECO revision on the same base (run
s39) passed every check but DRC, LVS and the function checks, and its DRC
and LVS ran on their own beside this run (see the README for their result).
