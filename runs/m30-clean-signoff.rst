m30: one clean make signoff of both revisions
=============================================

``make signoff`` ran once on a fresh clone of commit 45cda85, with an empty
build folder and an empty home folder, and nothing else heavy on the machine
while a DRC ran. It rebuilt the base from the RTL to GDS, signed it off, ran
every own check with its bad case, built the ECO revision on the routed base,
ran the ECO's own checks and signed the ECO revision off. Both sign-offs ended
in SIGNOFF PASS. The make exited with status 0 after 3 h 45 min 49 s.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - From
     - Time
   * - synthesis
     - 17:51:52
     - 15 s
   * - flow to the routed GDS
     - 17:52:07
     - 3 min 43 s
   * - sign-off of ``jxbar``
     - 17:55:50
     - 1 h 46 min 48 s (DRC 6,408 s)
   * - own checks and their bad cases
     - 19:42:38
     - 6 min 10 s
   * - ECO revision and its own checks
     - 19:48:48
     - 6 min 29 s
   * - sign-off of ``jxbar_eco``
     - 19:55:17
     - 1 h 42 min 24 s (DRC 6,126 s)

The flow rebuilt the routed DEF of run g29 byte for byte (sha256
fb7ade47...), and the ECO its layout of that base.

Verdicts
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6408 s
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1428 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 455 s
   PASS  drc          3 of 3 items passed, 6126 s
   PASS  lvs          11 of 11 items passed, 1286 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jxbar_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

   end 2026-12-20T21:37:41Z status 0 elapsed 13549 s

``lock`` was not applicable in either run: the clone stood in a folder with
no locked limits beside it, so sign-off had nothing to compare. The project's
copy of the locked limits was compared in the working checkout with
``signoff lock`` (LOCK PASS) when it was taken. ``frozen``, ``rebuilt``,
``levels`` and ``faults`` have nothing configured to judge.

Own checks
----------

.. code-block:: text

   make check-clocks       slow: clk 1.750 ns, axi_aclk 1.826 ns at the flops
                           fast: clk 0.794 ns, axi_aclk 0.776 ns at the flops
                           clock targets hold
   make check-clocks-bad   the clock check fails on the layout without a tree, as it must
   make check-layout       hold buffers 1083, 13361 um2, 1.11% of cell area
                           floorplan check: passed
   make check-layout-bad   FAIL hold buffers take 47.38% of cell area, at or over 10%
   make scan-shift         34 passed, 0 failed (both traces, 16 chains placed and routed)
   make scan-shift-bad     PASS broken bench: FAIL chain 5: 652 flops on clk, 401 of 795 bits wrong
   make reset-x            PASS rtl, PASS synth: 41 control outputs known over 419 samples
   make reset-x-bad        FAIL bad: 5 of 41 control outputs unknown
   make reset-edge         PASS rtl, PASS synth: every port changed only on its own clock's edge
   make reset-edge-bad     FAIL eg0_valid changed at 777.207 ns between edges
   make eco-checks         eco: 532 cells added, 0 resized; largest move of a base cell 0.00 um
                           eco: routed setup 0.390 ns, hold 0.074 ns, 0 pins over the transition limit
                           hold buffers 1492, 16527 um2, 1.37% of cell area; floorplan check: passed
                           clock targets hold
                           17 passed, 0 failed (trace and 16 chains of the ECO netlist)

The ECO's own check scripts are those of the base, whose bad cases above
stand for them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jxbar``
     - ``jxbar_eco``
   * - Synthesized cells (logic cells)
     - 60,855 (58,138)
     - 60,855 (58,138)
   * - Placed cells, cell area
     - 76,023, 1.204 mm2
     - 76,555, 1.208 mm2
   * - Die, utilization
     - 1,829.76 by 2,745.54 um (5.024 mm2), 51.9%
     - the same
   * - Setup, slow corner
     - +0.230 ns
     - +0.230 ns
   * - Hold, fast corner
     - +0.036 ns (40 ps uncertainty)
     - +0.062 ns (60 ps uncertainty)
   * - Worst transition, slow corner
     - 0.804 ns (limit 1.0)
     - 0.560 ns (limit 0.7)
   * - Clock slew, typical corner
     - 102.6 ps
     - 102.6 ps
   * - Wire length
     - 5,568,302 um
     - 5,573,027 um
   * - Power, static IR drop
     - 80.0 mW, 0.045% (VSS), 0.041% (VDD)
     - 80.1 mW, 0.045% (VSS), 0.041% (VDD)
   * - Router violations, DRC markers
     - 0, 0 in all nine parts
     - 0, 0 in all nine parts
   * - Coverage, mutants
     - 98.0% lines, 97.3% branches; 29 of 30, 20 of 20
     - the same
   * - Bench
     - 17.922 Gb/s, latency 7 cycles
     - the same

The figures lie within 2% of ``runs/signoff.csv`` (the ``record`` check), which
then held run s25's and e26's figures. This run did not rewrite the file, and the record runs of run l33 then did.

What was not checked: density in DRC, the inside of the SRAMs in DRC and LVS,
and the lock comparison inside the clone (above).
