f70: the routed layout timed at sign-off's RC corners
=====================================================

Sign-off read -0.162 ns of setup on the layout of run f60 where the flow's
routed-layout step had read +0.092 ns, and the earlier trials of run f50 had
missed by 0.03 to 0.16 ns in the same way. Two differences in the parasitics
account for it:

- The platform's table of layer parasitics gives every via a tenth of the
  resistance that the technology LEF states (2 ohm for Via1 to Via4 against
  20 ohm), and ``set_layer_rc`` writes that value into the database, which
  the flow's extraction then reads. Sign-off sets the LEF's values before it
  extracts.
- Sign-off times the slow corner with the extracted capacitance raised by 12%
  and the fast corner with it lowered by 12% (its maximum and minimum RC
  corners). The flow used the nominal extraction at both.

Extracting f60's routed database with the LEF's via resistance alone read
+0.032 ns. With the capacitance scaled as well it read -0.227 ns, from the
same egress 2 path into ``count_mismatch`` that sign-off reported (-0.162 ns),
so the flow is now 65 ps more pessimistic than sign-off on that path.

Changes (commit 3b04409):

- ``flow/layer_rc.tcl`` sources the platform's table and then gives each cut
  layer the LEF's resistance, for the estimates and in the database. The flow
  reads it through ``LAYER_PARASITICS_FILE``, and the project's own timing
  scripts source it too.
- The routed-layout step (``flow/route_repair.tcl``, which replaced
  ``route_hold.tcl``) extracts, scales the result to both corners, and repairs
  setup by sizing and buffering (30 ps in hand) before it repairs hold with
  buffers (80 ps in hand). No cell moves, resized cells are legalized in
  place, and every net whose pins or cells changed is routed again.

On f60's routed database as a trial, the step resized 42 cells and added 609
hold buffers, and read setup -0.227 ns before and +0.027 ns after, with no
routing violation.

Run f70 then ran the whole flow at seven threads on the RTL of commit 03cf332,
which also adds the sixteenth ``clk`` scan chain (17-bit ``scan_in`` and
``scan_out``). It took 5 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - f60
     - f70
   * - Synthesized cells (logic cells)
     - 85,483 (81,964)
     - 85,330 (81,981)
   * - Placed utilization (``make check-floorplan``)
     - 58.8%
     - 58.8%
   * - Routed utilization (``make check-layout``)
     - 59.8%
     - 60.5%
   * - Final global route, tracks over
     - 0
     - 1 over the adjusted capacity, none over the real one
   * - Margin route, tracks over (``make margin``)
     - 3
     - 29
   * - Detailed routing violations
     - 0
     - 0
   * - Routed-layout step, setup before and after (flow)
     - +0.092 ns, not repaired
     - -0.070 ns, 5 cells resized
   * - Hold buffers added at the routed layout
     - 301
     - 421
   * - Hold buffers in all, share of cell area
     - 1,528, 1.03%
     - 1,774, 1.17%
   * - Setup, hold of the final database at the RC corners (flow)
     - -0.227 ns, +0.072 ns
     - +0.052 ns, +0.084 ns
   * - Longest ``clk`` scan chain
     - 715 flops (15 chains)
     - 670 flops (16 chains)
   * - ``make check-clocks``
     - passed
     - passed (clk 1.859 ns, axi_aclk 1.881 ns at the flops, slow corner)

The margin route ends 29 tracks over, all horizontal and within 120 um of
the west mouth of the northern spine channel (604.8 to 662.4 um,
2,340 to 2,440 um), among gate engine 1's sequencer nets. The final route has
no overflow there and detailed routing finished clean, so the margin route
stays a listed miss in ``signoff/pending``.

Sign-off of this layout is run m71.
