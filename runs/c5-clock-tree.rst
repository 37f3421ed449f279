c5: clock tree settings
=======================

The first trees were deep. With a buffer distance of 100 um and a maximum slew
of 0.15 ns the ``clk`` latency was 3.40 to 3.52 ns over 2,942 buffers and 44 to
52 levels, which costs the port budgets that count from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Settings
     - ``clk`` latency (ns)
     - Note
   * - distance 100 um, max slew 0.15 ns
     - 3.40 to 3.52
     - 2,942 buffers, depth 44 to 52
   * - no max slew
     - 3.17 to 3.28
     -
   * - buffers buf_4, buf_8, buf_16 only
     - 2.94 to 3.12
     - skew 183 ps
   * - distance 300 um
     - 2.17 to 2.30
     -
   * - no distance (kept)
     - 2.10 to 2.25
     - depth 9 to 11

The SRAM clock pins are taken off the tree before it is built and hung after
it on a buffer fed from an ungated ``clk`` branch. Buffering at the SRAM with
one strength missed the 0.3 to 0.45 ns lead on 7 of 16 SRAMs. Weaker buffers
and a delay cell as the last resort left one miss, and placing the new buffer
at the branch's driver left none.
