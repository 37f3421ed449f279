g6: global route layer adjustments
==================================

Congestion sat at the mouths of the SRAM channels, on Metal2 and Metal3. We
lowered the adjustments of those layers step by step and read the tracks over
the adjusted capacity, the fullest area and the flow's setup slack at global
route. The RTL changed between some of these runs, so the rows are not all
on the same netlist.

.. list-table::
   :header-rows: 1

   * - Metal2/3/4/5 adjustment
     - Edges over
     - Fullest area
     - WNS (ns)
   * - 0.65/0.5/0.15/0.15
     - 712
     - 103%
     - +0.58
   * - 0.65/0.35/0.15/0.15
     - 361
     - 108%
     - +0.57
   * - 0.55/0.35/0.1/0.15
     - 248
     - 108%
     - +0.62
   * - 0.55/0.25/0.1/0.1
     - 54
     - 105%
     - +0.62
   * - 0.45/0.25/0.1/0.1 (kept)
     - 24 to 27
     - 110%
     - +0.65

The remaining edges all have free physical tracks, at the west channel mouth
of the top SRAM pair. Overflow is not zero, which is open; detailed routing
was started anyway and finished with no violation.
