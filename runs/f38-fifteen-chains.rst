f38: release 1.1's layout with fifteen clk chains
=================================================

Design review R46 moved the scan chains from 14 ``clk`` and two
``axi_aclk`` chains to 15 and one (commit 26c8ceb), so that no chain holds
more than 700 flops. The stitched nets differ, and the flow of trial 12 of
run f36 no longer routed without overflow. This run found settings that do,
and a repair that closes hold at sign-off. Every trial ran the flow of
commit 26c8ceb from synthesis at seven threads, in a copy of the repository
with the change of the table. "First" is the route of the placed design
before the repairs, "Final" the full route of the repaired placement and
"Margin" the margin route, in tracks over the adjusted capacity
(``GRT-9010``). The routes after each repair stored no congestion marker in
any trial. Slack is sign-off's (``--only slack,electrical``), setup at the
slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 8 8 14 14

   * - Trial
     - Change
     - First
     - Final
     - Margin
     - Setup (ns)
     - Hold (ns)
   * - main
     - flow of d357111 (Metal2 at 0.25)
     - 2
     - 1
     - 3
     - not run
     - not run
   * - V13
     - Metal2 at 0.20
     - 1
     - 0
     - 0
     - +0.090
     - -0.0002
   * - V14
     - Metal2 at 0.15
     - 1
     - 0
     - 5
     - not run
     - not run
   * - V15
     - V13 with a hold margin of 0.15 ns
     - 0
     - 0
     - 2
     - +0.224
     - +0.024
   * - V16
     - V13 with a hold margin of 0.20 ns
     - 2
     - 0
     - 1
     - +0.239
     - +0.113
   * - V17
     - V13 with 140 ps of hold uncertainty at the SRAM clock pins in the
       repairs after global routing
     - 1
     - 2
     - 2
     - not run
     - not run
   * - V18
     - V13 with hold repaired again to 80 ps on the extracted routed layout
     - 1
     - 0
     - 0
     - +0.090
     - +0.076

Every over-capacity edge that was read lay in the gcell rows at the south
ends of the gate list SRAMs (``y`` 2,311 to 2,333 um): in the gate channels
near the pin edges of SRAMs 1 to 3, in the sliver gcell beside SRAM 3's pin
edge, which the SRAM covers in part, and at the east edge of the die beside
SRAM 3. Each had free physical tracks. Metal2 at 0.20 gave those vertical routes the tracks they needed
after the repairs. Metal2 at 0.15 moved the crowd into the margin route.

Trial V13 missed hold at sign-off by 0.2 ps on one endpoint, the write data
of crosspoint SRAM ``u_xpoint_2_0`` (bit 20), with the SRAM's hold time of
0.367 ns at the fast corner. The repairs after global routing had that path
at 100 ps or more, the flow's routed extraction at +0.04 ns, and sign-off's
extraction put the SRAM's clock pin 65 ps later and the launching flop 32 ps
later than the flow did. Larger hold margins in the repairs after global
routing (V15 to V17) added 80 to 370 hold buffers and each left one or two
tracks over in the margin route. Trial V18 instead extracts the routed
layout inside the detailed routing stage and repairs hold again to 80 ps,
adding only buffers (465 of them) and routing only the 817 nets that they
cut. Global routing is untouched by it, so the margin route is that of V13.

Result
------

Trial V18's settings are committed (fcf5ba3), and the flow on main rebuilt
its routed DEF exactly (sha256 9938d61a...).

.. code-block:: text

   margin: no overflow with every layer's capacity cut by a further 5%
   FAIL utilization 56.3% is outside 52 +- 4%
        hold buffers 1465, 16030 um2, 1.13% of cell area
   slow: clk 1.742 ns, axi_aclk 1.808 ns at the flops
   fast: clk 0.772 ns, axi_aclk 0.784 ns at the flops
   clock targets hold
   eco: 166 cells added, 0 resized
   eco: largest move of a base cell 0.00 um, none
   eco: routed setup 0.363 ns, hold 0.067 ns, 0 pins over the transition limit

The chains hold 657 or 658 ``clk`` flops and 252 ``axi_aclk`` flops.

What was not done
-----------------

The first route before the repairs ends one track over, against the target
of none. The utilization of 56.3% fails the floorplan check's window of 52
plus or minus 4%, and with it ``make check-layout`` and ``make eco-checks``
fail. Both stay open in ``signoff/pending``. The setup slack of +0.090 ns is
positive but under run s15's +0.271 ns. The worst setup path runs from the
shared PTP register into gate engine 2's swap look-up.
