g35: global route of release 1.1 in the released outline
========================================================

Release 1.1 adds the deep look-ahead to the four gate engines and keeps the
die of release 1.0 (1,829.76 by 2,745.54 um). Its cells fill about 56% of
the core at global route, against 51.6% for the RTL of release 1.0 with the
same flow settings. This run found what the extra cells did to global
routing and changed the flow until the route ended with no overflow before
and after the repairs, and also in the margin route, which routes the
repaired placement again with every layer's capacity cut by a further 5%
(``make margin``).

Each trial ran the flow of commit b306331 from synthesis to global route in
a copy of the repository with the settings of the table, at seven threads.
Trials B and E used the netlist of an earlier state of the RTL (48,772
engine cells against 48,172), all others the netlist of b306331 (sha256
25f39f7c...). "Before" and "after" are the tracks over capacity at the
route of the placed design and at the end of the stage (``GRT-9010``).

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 10 10 10

   * - Trial
     - Settings (TopMetal1 straps, placement density, Metal2 and Metal3 adjustments)
     - Design area (um2)
     - Before
     - After
     - Margin
   * - 1.0
     - RTL of release 1.0, 2 um every 100.8 um, 0.60, 0.40, 0.20
     - 2,546,381
     - 4
     - 2
     - 4
   * - A
     - 2 um every 50.4 um, 0.60, 0.40, 0.20
     - 2,734,086
     - 19
     - 2
     - 9
   * - B
     - 2 um every 100.8 um, 0.60, 0.40, 0.20
     - 2,742,873
     - 3
     - 2
     - 1
   * - E
     - B with Metal4 at 0.05
     - 2,744,715
     - 62
     - 3
     - 95
   * - G
     - B on the final netlist
     - 2,748,376
     - 47
     - 42
     - 223
   * - F
     - 2 um every 201.6 um, 0.60, 0.40, 0.20
     - 2,730,855
     - 18
     - 14
     - 55
   * - H
     - G with density 0.50
     - 2,738,094
     - 0
     - 0
     - 2
   * - I
     - G with density 0.45
     - 2,746,916
     - 7
     - 18
     - 19
   * - J
     - F with density 0.50
     - 2,741,213
     - 0
     - 0
     - 2
   * - K, L
     - H with cells held to 40% (30 by 100 um) or 10% (20 by 60 um) beside
       the bottom of each gate-list SRAM's pin side
     - 2,745,241, 2,745,876
     - 1, 0
     - 2, 0
     - 3, 4
   * - M, N
     - J with the straps moved by 78.4 um, and N with Metal2 at 0.35
     - 2,751,114, 2,740,607
     - 2, 1
     - 4, 2
     - 3, 1
   * - O
     - J with Metal2 at 0.35
     - 2,744,435
     - 0
     - 0
     - 0
   * - P
     - O with gate-list channels of 150 um instead of 120
     - 2,739,359
     - 0
     - 2
     - 0
   * - Q
     - O with straps every 100.8 um, VDD first at an offset of 48 um
     - 2,751,056
     - 0
     - 0
     - 1
   * - R
     - O with straps every 50.4 um
     - 2,748,775
     - 2
     - 2
     - 3
   * - S
     - Q with Metal2 at 0.30
     - 2,751,849
     - 0
     - 1
     - 0
   * - T
     - Q with Metal4 at 0.05
     - 2,746,627
     - 0
     - 0
     - 0

Where the demand was
--------------------

With release 1.0's flow (straps of 4 um every 50.4 um, density 0.60) the
route of trial A's kind ran over in two places. Horizontally at the mouths
of the spine's west channels, as in release 1.0, and vertically at the
bottom of each gate-list SRAM's pin side, where every route to the SRAM's
pins climbs from the engine's logic below. The engines grew by a third, and
at density 0.60 the placer packed their logic against those sides (trial G,
tightest area 121% of what detailed routing can fill, at x 1,339 to
1,368 um, y 2,290 to 2,318 um, beside gate-list SRAM 2).

The TopMetal1 straps drop a via stack onto every Metal1 rail that they
cross, and each stack closes vertical tracks from Metal2 to Metal5. Straps
of 2 um every 201.6 um for each net instead of 4 um every 50.4 um raised the
routing resources from 3,612,269 to 3,807,231 tracks (5.4%). Release 1.0's
static IR drop was 0.045%, so the grid has room to spare.

A placement density of 0.50 spread the engines' logic away from the SRAMs
and removed every overflow of the flow's own route (trials H and J); 0.45
lengthened the wires enough to overflow again. The margin route of H and J
still had two tracks over, both vertical at the bottom of a gate-list SRAM's
pin side. Holding cells away from those corners moved the overflow a few
gcells (K and L), and moving the straps put a strap's via stacks onto another
corner (M). Metal2 at 0.35 instead of 0.40 gave the vertical capacity that
those corners needed (O), and wider gate-list channels added nothing that O
did not have (P, with two tracks over after the repairs).

Trial O's grid failed the flow's final report: no VDD strap crossed three
of the four gate-list SRAMs over the 73 um of their width that holds their
``VDDARRAY!`` pins, so those pins were cut off from VDD (``PSM-0069``). At a
pitch of 201.6 um no offset puts a VDD strap over all four. At 100.8 um,
with VDD first and an offset of 48 um, one crosses each (trial Q), at the
cost of some resources: the margin route of Q ended one track over, east of
the spine at y 2,160 um. Metal2 at 0.30 left a track over after the repairs
(S), and Metal4 at 0.05 instead of 0.10 cleared it (T).

Result
------

Trial T's settings are committed in the flow. Its detailed routing
finished with no violation, and the flow's final report found every supply
pin connected. The margin is thin: trials that differed only in small ways
ended one to four tracks over, and one setting (Metal4 at 0.05) that helped
here made trial E far worse, so a later change to the engines or the flow
must be judged by ``make margin`` again. The margin check was seen to fail
on trial N's layout (``margin: 1 tracks over``). The figures of the
committed flow stand in run f36.

What was not done
-----------------

The utilization stays far above the 52% that set the outline: 55.7% at
global route against 51.6% for release 1.0's RTL with the same settings
(trial 1.0 used the straps of trial B). Metal2 at 0.35 leaves less room for
pin access than release 1.0 kept, which detailed routing took without a
violation here.
