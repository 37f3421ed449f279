f44: layouts of the mended RTL
==============================

The mends of run b44 change the gate engines, the egress units and the
ingress units, so the layout was built again from synthesis in release 1.0's
outline, with the flow of run f38. Every trial ran the whole flow at seven
threads. "First" is the global route of the placed design before the
repairs, "Final" the full route of the repaired placement and "Margin" the
margin route (``make margin``), in tracks over the adjusted capacity.
Detailed routing ended with no violation in every trial that reached it.
Slack is sign-off's (``--only slack,electrical``), setup at the slow corner
and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 8 40 7 7 7 11 11 9

   * - Trial
     - Change
     - First
     - Final
     - Margin
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - 1
     - the mended RTL, flow of run f38
     - not read
     - not read
     - not read
     - -0.015
     - +0.099
     - fail
   * - 2
     - trial 1 with setup repaired to 300 ps
     - not read
     - not read
     - not read
     - -0.032
     - +0.104
     - pass
   * - 3
     - the sequencer's divisor in a register; SRAM inputs behind new hold
       buffers held to 0.50 ns (commit 1797715)
     - 2
     - 4
     - 2
     - +0.045
     - +0.097
     - fail
   * - 4
     - trial 3 with 40% held over 150 um below the gate list SRAMs
     - 0
     - 55
     - 23
     - not run
     - not run
     - not run
   * - 5
     - trial 3 with SRAM clock leads held to 0.30 ns at their pins
       (commit dc86cb1)
     - 4
     - 3
     - 2
     - +0.030
     - +0.103
     - pass
   * - 6
     - trial 5 with a third held below the gate list SRAMs
     - 0
     - 2
     - 2
     - +0.094
     - +0.096
     - pass
   * - 7 (f47)
     - trial 6 with 40% held over the lowest 100 um of the gate channels
       (commit a607fac)
     - 0
     - 0
     - 1
     - +0.122
     - +0.105
     - pass
   * - 8
     - trial 7 with 40% held over the whole gate channels
     - 4
     - 0
     - 1
     - not run
     - not run
     - not run

Trial 1 missed setup on one path, from gate engine 2's sequencer state into
its remainder (``u_gate_2.seq_state[3]`` to ``u_gate_2.seq_remainder[30]``):
the state decode chose the divisor and fanned out over 32 bits ahead of the
33-bit trial subtraction. The flow read +0.22 ns at the end, so sign-off read
the layout 0.24 ns worse, as on run f38. Repairing to 300 ps instead of
200 ps changed nothing (trial 2), since the repair after the clock tree
already stops at -1.8 ns on such paths and the repair after global routing
reaches +0.35 to +0.42 ns either way. The divisor now goes into a register
on the way into the remainder steps, and trial 3 met setup.

Trial 1 also broke the SRAM input limit of 0.595 ns at one crosspoint SRAM's
write data (0.682 ns). The pin was driven by a ``sg13g2_buf_1`` from the hold
repair after routing, which the flow had read at 0.581 ns. That repair now
makes such a buffer stronger until the pin reads 0.50 ns. In trial 3 the
clock pins of crosspoint SRAM 3_0 read 1.09 ns: its lead buffer, a
``sg13g2_buf_1``, was fed from a branch high in the tree, and the schedule
never looked at slew. A lead is now taken only where the clock pins read
0.30 ns or less.

Every overflow of trials 3 to 8 lay at the gate list SRAMs' south ends
(``y`` 2,174 to 2,347 um), most of it on Metal4 in the channel between gate
list SRAMs 2 and 3 (``x`` 1,620 to 1,677 um), where routes climb to the
SRAMs' pins. Holding cells to a third below the SRAMs cleared the first
route, and holding them to 40% over the channels' lowest 100 um cleared the
final route. One track stays over in the margin route, at (1,670.4 um,
2,426.4 um), 113 um up the channel. Holding the whole channel (trial 8) left
that track and put four back into the first route. Trial 7 is the layout of
release 1.1 (run f47).

.. list-table:: Trial 7 against run f38
   :header-rows: 1

   * - Figure
     - f38
     - f47
   * - Synthesized cells
     - 72,055
     - 75,489 (trial 3; the flow's netlist is unchanged since)
   * - Utilization (``make check-layout``)
     - 56.3%
     - 57.8%
   * - Hold buffers
     - 1.13%
     - 1.23% (1,694)
   * - Setup, hold at sign-off
     - +0.090, +0.076 ns
     - +0.122, +0.105 ns
   * - First, final and margin route over
     - 1, 0, 0
     - 0, 0, 1
   * - Clock arrival at the flops, slow corner
     - clk 1.742 ns, ``axi_aclk`` 1.808 ns
     - clk 1.947 ns, ``axi_aclk`` 2.020 ns

``make check-clocks`` fails on trial 7: three crosspoint SRAMs' clock pins
are 0.284, 0.224 and 0.571 ns ahead of their flops on the extracted routed
layout, outside the specification's 0.3 to 0.5 ns, although the schedule
estimated each of them inside 0.35 to 0.39 ns. Sign-off's setup and hold
into and out of the SRAMs pass. The cause was not found. ``make
check-layout`` fails on the utilization alone. The own checks ``scan-shift``,
``reset-x`` and ``reset-edge``, each with its bad case, pass.
