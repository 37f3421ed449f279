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
     - not finished after 2 h 45 min
     - none yet

Extra set 4 was still running after 2 h 45 min when this work had to land,
so DRC has no verdict on this layout and stands open in ``signoff/pending``.
It has not finished on any layout of this block yet (more than 2 h 38 min in
run s9). The deck's time follows the core's area, and the core is sized for
52% utilization of a netlist nearly twice the planned size.
