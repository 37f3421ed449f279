f36: routing release 1.1 after the repairs
==========================================

Run g35 routed the placed design of release 1.1 with no overflow, but its
settings did not carry to the RTL of commit 9b6a5ae (design review R45),
whose flow repaired setup to 200 ps and built the tree with new SRAM clock
leads. The committed flow of 39b799a with those two changes and a full final
route of the repaired placement (trial 0) ended 131 tracks over at the first
route, 117 after the repairs and 101 at the final route. Its detailed route
had no violation, but ``make check-clocks`` failed (``axi_aclk`` 162 ps late,
the lead of ``u_xpoint_2_1`` 0.283 ns) and the flow's setup slack was only
+0.04 ns.

The congestion map and the density of the repaired placement gave the
cause. The repairs after the tree put their rebuffered and remapped cells at
90% density below gate list SRAM 1 and at the west mouth of spine channel 4,
and 39 tracks were already over after placement. A ``-max_density``
blockage empties its area almost completely and piles the cells at its
edges, so a short blockage only moves the crowd.

Each trial ran the flow from the floorplan to the margin route in a copy of
the repository at seven threads. "First" is the route of the placed design,
"Incremental" the routes after each repair, "Final" the full route of the
repaired placement and "Margin" the margin route, all as tracks over the
adjusted capacity (``GRT-9010``).

.. list-table::
   :header-rows: 1
   :widths: 6 46 10 12 10 10

   * - Trial
     - Change
     - First
     - Incremental
     - Final
     - Margin
   * - 0
     - flow of 39b799a, lead 0.36 ns, setup margin 0.20 ns, final route
     - 131
     - 117
     - 101
     - not run
   * - 1
     - channel mouths at 25%, 40% below the gate list SRAMs
     - 439
     - 470, 433, 433
     - 614
     - 759
   * - 2
     - mouths at 33% over 80 um, 40% below the gate list SRAMs
     - 5
     - 5
     - 7
     - 3
   * - 3
     - 2 with the gate channels' mouths at 33% over 60 um
     - 10
     - 9, 2, 2
     - 8
     - 12
   * - 4
     - 2 with the gate channels' mouths at 33% over 100 um
     - 10
     - 12, 2, 2
     - 9
     - 9
   * - 5
     - mouths at 33% over 80 um only
     - 298
     - 294, 143
     - 198
     - 596
   * - 6
     - 2 with the new clock schedule
     - 5
     - 4, 7, 2
     - 6
     - 3
   * - 7
     - 3 with the new clock schedule
     - 4
     - 8
     - 6
     - 9
   * - 8
     - 6 with Metal2 at 0.30
     - 4
     - not read
     - 1
     - 1
   * - 9
     - 7 with Metal2 at 0.30
     - 0
     - 3
     - 5
     - 2
   * - 10
     - 8 with Metal2 at 0.25
     - 1
     - 0
     - 0
     - 0
   * - 11
     - 9 with Metal2 at 0.25
     - 0
     - 0
     - 0
     - 8
   * - 12
     - 10 with Metal4 at 0.0
     - 0
     - 0
     - 0
     - 0

The new clock schedule aims the SRAM leads at 0.37 ns within 0.35 to
0.39 ns, and the AXI balance at the errors that the routed layouts of trials
0 to 5 measured. Trial 6 routed with the clock targets held (``axi_aclk``
55 ps from ``clk``, leads 0.348 to 0.473 ns) and sign-off's setup and hold
slack at +0.210 and +0.038 ns, with the electrical checks passing. After
trials 8 to 11, the overflow that was left lay in the gcell row of the gate
list SRAMs' south ends (``y`` 2,318 to 2,347 um), at the via stacks of the
TopMetal1 straps.

Result
------

Trial 12's settings were committed (d357111). Its detailed route had no
violation and its clock targets held (``axi_aclk`` 1.891 ns against 1.844 ns
for ``clk`` at the flops, leads 0.350 to 0.484 ns). The flow on main
rebuilt trial 12's routed DEF exactly. Its ``make check-layout`` then
failed, because the 96 flops of design review R45 made the 14 ``clk`` scan
chains 705 flops long against the limit of 700 (design review R46).

What was not done
-----------------

Trial 12's sign-off slack was written but not read, and its ECO revision was
stopped before it ended. The design area at global route was about
2,761,000 um2, 56% of the core, against the 52% that set the outline. The
layout with the chains of R46 is run f38.
