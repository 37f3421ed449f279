s39: sign-off of release 1.1's layout, DRC, LVS and function aside
===================================================================

Sign-off ran on the base layout of run f38 (commit fcf5ba3) and on its ECO
revision, built by ``make eco`` on that base, with every check but ``lock``,
the function checks (``design``, ``bench``, ``coverage``, ``mutants``),
``drc`` and ``lvs``, and with ``--record``, which wrote the layout's figures
into ``runs/signoff.csv``. The two configurations ran side by side, at six
and five cores, in 31 and 32 minutes.

.. code-block:: text

   signoff run signoff/jxbar.toml --record -j 6 --only size,equiv,rtl,structure,crossings,\
       placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,\
       electrical,sdc,constrained,exceptions,goals,gatesim
   signoff run signoff/jxbar_eco.toml --record -j 5 --only (the same),frozen

Every check that ran passed in both, except ``goals``. Its goal on
``bench_egress_gbps`` had no figure, because ``bench`` was not in the run,
and its goal on the die area passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 990 s
   PASS  electrical   19 of 19 items passed, 981 s
           slew/func/slow_1p08V_125C 0 pins over; worst rebuffer26573/A 0.8646 ns (at most 1)
   PASS  ir           2 of 2 items passed, 1863 s
           drop/VDD 0.4615 % (at most 3), 5.54 mV at u_gate_1.change_time[2]$_SDFFE_PP0P_
   ERROR goals        1 of 2 items passed, 0 s
           error bench_egress_gbps: this run measured no figure bench_egress_gbps
   figures: synth_cells=72055 cell_area_um2=1.4205e+06 power_mw=87.193 setup_slack_ns=0.089752
            hold_slack_ns=0.076107
   SIGNOFF FAIL jxbar (not signed off): 21 passed; failed: goals

   PASS  frozen       9 of 9 items passed, 690 s
   PASS  slack        39 of 39 items passed, 823 s
   figures: cell_area_um2=1.4219e+06 power_mw=87.224 setup_slack_ns=0.089476 hold_slack_ns=0.056879
   SIGNOFF FAIL jxbar_eco (not signed off): 22 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 base (m30)
     - Release 1.1 base
     - Release 1.1 ECO
   * - Synthesized cells (logic cells)
     - 60,855 (58,138)
     - 72,055 (69,398)
     - 72,055 (69,398)
   * - Placed cells, cell area
     - 76,023, 1.204 mm2
     - 94,923, 1.421 mm2
     - 95,089, 1.422 mm2
   * - Setup, slow corner
     - +0.230 ns
     - +0.090 ns
     - +0.089 ns
   * - Hold, fast corner
     - +0.036 ns (40 ps)
     - +0.076 ns (40 ps)
     - +0.057 ns (60 ps)
   * - Worst transition, slow corner
     - 0.804 ns
     - 0.865 ns (limit 1.0)
     - 0.567 ns (limit 0.7)
   * - Power at the typical corner
     - 80.0 mW
     - 87.2 mW
     - 87.2 mW
   * - Static IR drop, fed along the straps, VDD and VSS
     - 0.041%, 0.045%
     - 0.462%, 0.158%
     - 0.464%, 0.158%
   * - ECO change
     - 532 added
     -
     - 166 added, 0 resized, 0 moved

The ideal-feed drop is ten times that of release 1.0 because the straps are
half as wide and a quarter as many. ``signoff/jxbar_ir.toml``, written by
``scripts/ir_sources.py`` from the routed DEF of run f38, feeds the supplies
only where a TopMetal2 grid at 200 um per net would cross the straps (252 VDD
and 221 VSS points). Sign-off's ``--only ir`` on it gave 0.471% (5.65 mV) on
VDD and 0.170% (2.04 mV) on VSS.

Not run here: DRC and LVS of both revisions, the function checks, and
``lock``. The clock and layout checks of the project on this layout are in
run f38, and ``make scan-shift`` passed 34 of 34 (both traces, 16 chains
placed and routed). ``make eco-checks`` fails at its floorplan check on the
utilization of 56.3%. Run on past that failure (``make -i``), its clock
check passed (clock targets hold) and its scan shift passed 17 of 17 (trace
and 16 chains of the ECO netlist).

DRC and LVS of the base
-----------------------

After the run above, sign-off ran DRC and LVS alone on the same base layout
(``--only drc,lvs -j 4``), beside other runs. Both passed: DRC with no
marker in any of its parts, in 7,828 s, and LVS in 3,567 s.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 3567 s
   PASS  drc          3 of 3 items passed, 7828 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
