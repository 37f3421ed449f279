d16: DRC and LVS of the current layout
======================================

``signoff run signoff/jxbar.toml --only drc,lvs`` on the layout of run s15
(RTL of e112b32, flow of 73b676d; the same DEF that run m19 rebuilt from a
clean checkout). LVS passed:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2166 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

DRC runs the kit's deck in parts. These finished with no marker:

.. list-table::
   :header-rows: 1

   * - Part
     - Finished
     - Markers
   * - main (back end), front end, wells
     - after 1 h 43 min, 1 h 33 min, 1 h 25 min
     - 0
   * - extra rule sets 1, 2, 3, 5
     - after 35 min to 1 h 14 min
     - 0
   * - extra rule set 0 (about 180 rules)
     - after 2 h 34 min
     - 0
   * - extra rule set 4 (latch-up LU.c and LU.c1, flat, on one core)
     - stopped at sign-off's time-out after 3 h
     - none reported

Extra set 4 did not finish: sign-off stopped it at its time-out and kept
the check open, since DRC stands in ``signoff/pending``:

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 11901 s
         error run: klayout had not finished after 180 minutes (patience = 3
         triples every time-out); see .../drc/extra4.log

It has not finished on any layout of this block yet (more than 2 h 38 min in
run s9, stopped in run m11). The deck's time follows the core's area, and the
core is sized for 52% utilization of a netlist nearly twice the planned
size. Both sign-off configurations now set ``patience = 6``, which gives each
DRC part six hours; a whole run with it has not been made yet.
