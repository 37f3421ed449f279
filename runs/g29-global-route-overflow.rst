g29: global-route overflow removed at its causes
================================================

Run s15 left global routing over its adjusted capacity. The route of the
placed design ended with 21 tracks over on 19 gcell edges, and after the
repairs that follow it the stage ended with 34 tracks over on 32 edges
(``GRT-9010``). Detailed routing cleared them, but nothing held that on the
next change. This run finds what put the demand there, fixes it, and
judges the result at global route.

Where the demand was
--------------------

We dumped the capacity and usage of every gcell after global routing and
listed the nets whose guides cross each crowded edge, with the units that
their pins belong to. The edges over capacity at the end of s15's stage
were in four places.

.. list-table::
   :header-rows: 1

   * - Place
     - Edges over
     - Demand
   * - west of the spine beside the lower SRAM of pair 2, x 497 to 554 um,
       y 1,044 to 1,080 um
     - 7 vertical, on Metal2 (8 tracks) and Metal4
     - 278 of the 401 nets there belong to output scheduler 3, which the
       placer put in the west strip next to the spine
   * - west of the spine at the north corner of channel 3, x 468 to 561 um,
       y 1,591 to 1,620 um
     - 9 vertical
     - 355 of 520 nets belong to gate engine 0
   * - south end of the channel between the west gate-list SRAMs, x 144 to
       201 um, y 2,347 to 2,361 um
     - 4 vertical
     - 228 of 265 nets belong to gate engine 1, whose SRAM had its pins
       towards that channel and its logic east and south of it
   * - west mouth of channel 1 and channel 2, x 554 to 605 um
     - 6 horizontal
     - of 383 nets crossing the mouth of channel 2, 132 run between two
       channels: a write or capture register placed in another channel
       than its SRAM, or a scheduler or status register placed in a
       channel, so the net leaves by one mouth, runs along the spine and
       enters by another

So the demand came from the strips' logic pressed against the spine's edges
near the channels, where the channel-to-channel nets turn, and from one
gate-list SRAM whose pins faced away from its engine.

What did not work
-----------------

Three ideas that put units where the plan draws them made global routing
far worse, at the route of the placed design (before the repairs):

* output schedulers and their queue status fenced in the east strip beside
  their bands: 2,964 tracks over, at the east mouths, and 13% more wire;
* each channel's registers fenced in their own channel: 3,460 tracks over
  with other cells allowed in the fence, 5,742 with them kept out, and 24%
  more wire;
* the placer given the router's reduced layer capacities, or a placement
  density of 0.55 instead of 0.60: 36 and 38 tracks over.

The placer's grouping of schedulers with the queue status next to the
ingress units keeps the wire short. We left it, and relieved the places
where it meets the spine.

Fix
---

* Cells are held to 40% over 72 um on each side of the spine and 72 um
  above and below each channel (``flow/macro_place.tcl``), beside the
  existing 33% limit in the channel mouths.
* The channels grow from 110 to 125 um, the most that the core leaves
  over (``flow/geometry.tcl``), which gives each mouth two more rows of
  gcells.
* The channel between the west gate-list SRAMs and the one between the
  east ones grow from 95 to 120 um. The inner SRAM of each pair now has
  its pins towards the spine, where its engine lies. The outer one still
  faces the channel. The floorplan check holds the new orientation.
* Metal2 keeps 40% of its tracks for pin access at global route instead of
  45%. With the changes above the route ended with one track over on one
  Metal2 edge in the logic of output scheduler 3, and none with this.
* Searching for the clock-tree branch that feeds an SRAM's clock pins now
  reaches further towards the root when no early enough branch lies within
  900 um. Some trial placements above left none near a corner gate-list
  SRAM and stopped the flow.

Each step was judged at global route. The route of the placed design went
from 21 tracks over to 8 with the corner limits, 4 with the wider gate
channels, 2 with the longer corner limits, 1 with the taller channels, and
none with the turned SRAMs. After the repairs one track stayed, which the
Metal2 share removed.

Result
------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          468598        140605           30.01%             0 /  0 /  0
   Total          3419866        761807           22.28%             0 /  0 /  0
   GRT-9011 Tightest area (489.6, 1008.0) (518.4, 1036.8) um: 109% of what
            detailed routing can fill; 0.1% of the die is above 100%.

No edge is over capacity after the repairs either (no ``GRT-9010``), and
detailed routing finished with no violation. Sign-off's slack, electrical
and routing checks passed on the routed layout (routed DEF sha256
fb7ade47...). Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - s15 (and s25)
     - g29
   * - Global route, tracks over (edges), placed design
     - 21 (19)
     - 0
   * - Global route, tracks over (edges), after repairs
     - 34 (32)
     - 0
   * - Setup WNS, sign-off, slow corner
     - +0.271 ns
     - +0.230 ns
   * - TNS
     - 0
     - 0
   * - Hold, sign-off, fast corner
     - +0.059 ns
     - +0.036 ns
   * - Wire length, sign-off
     - 5,629,490 um
     - 5,568,302 um
   * - Wire length, global route
     - 7,110,972 um
     - 7,031,104 um
   * - Cell area (layout check)
     - 1.220 mm2
     - 1.204 mm2
   * - Hold buffers (layout check)
     - 1,044 (run m19)
     - 1,083

Setup and hold are positive but worse than in s15, by 41 ps and 23 ps.
The worst setup path runs inside gate engine 2 (``seq_state`` to
``change_time``), 6.2 ns of logic with no long wire, and the least hold is
into the write data pins of a crosspoint SRAM at the fast corner, so
neither comes from the changed floorplan directly. Repair margins of 0.3 ns
for setup and 0.12 ns for hold gave +0.628 ns and +0.0587 ns at sign-off,
but brought one track of overflow back, and so did a full global route
after the repairs. We kept zero overflow and list the timing against s15 as
unmet.

The ECO revision, rerun on this base, added 532 cells, resized and moved
none, and ended with no pin over the transition limit by its own timer
(``make eco``). Sign-off's size, placement, electrical and slack checks of
``signoff/jxbar_eco.toml`` passed on it: worst slew 0.560 ns against 0.7,
setup +0.230 ns and hold +0.062 ns beyond the ECO's 60 ps, so the ECO's
hold margin holds while its setup is the base's. Its own checks
(``make eco-checks``) passed: floorplan and hold-buffer area, clock
targets, and the shift through all 16 chains.

The overflow is gone, but by a margin of one track in places: trial runs
with other repair margins left one to three tracks over, mostly in the
same place, output scheduler 3's logic west of the spine. Placing the
output schedulers where the plan draws them would remove that place, and
the fences tried above show that it needs more than a fence.
