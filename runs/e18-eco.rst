e18: first ECO revision
=======================

``make eco`` on the routed base of run s15, with the ECO constraints (60 ps
hold uncertainty, 0.7 ns transition), then sign-off of the ECO configuration
without DRC, LVS and the function group:

.. code-block:: text

   PASS  frozen, equiv, structure, placement, routing, antenna, parasitics,
         corners, slack, electrical, clocks, sdc, constrained, exceptions
   SIGNOFF PARTIAL jxbar_eco (not signed off): 14 passed

A first try timed the repairs against the flow's own SPEF and left 16 pins
over 0.7 ns at the slow corner in sign-off (worst 0.804 ns on
``u_xpoint_3_2.write_data_q[2]``). On that 1.1 mm net the flow's extraction
gives 922 ohm against sign-off's 2,592 ohm, so the ECO now reads sign-off's
extraction of the base. Upsizing base cells made legalization move one of
them 20.9 um, so base cells and clock nets are held as they are and the
repairs only add buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (40 ps)
     - ECO (60 ps)
   * - Setup, ``func``, slow / fast
     - +0.271 / +2.370 ns
     - +0.309 / +2.361 ns
   * - Hold, ``func``, fast / slow
     - +0.059 / +0.123 ns
     - +0.070 / +0.154 ns
   * - Worst slew, slow corner
     - 0.861 ns
     - 0.582 ns
   * - Instances added, resized, moved
     -
     - 448 (289 for slew, 159 for hold), 0, 0
   * - Nets rerouted, router violations
     -
     - 1,044, 0

The ECO takes about a minute, the GDS merge 40 s and the sign-off extraction
of the base, once per base, about 8 minutes; a second run wrote the same DEF.
Not run on the ECO yet: DRC, LVS, the function group, power and IR drop, and
the project's own clock, scan and reset checks.
