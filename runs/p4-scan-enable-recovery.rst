p4: scan enable timed as a one-cycle recovery path
==================================================

In the flow the functional constraints leave ``scan_en`` free, so that repair
also sees the shift paths. After the first detailed placement of the 16-chain
netlist the slow corner read WNS -3.38 ns and TNS -21,288 ns. The failing
paths ran from ``scan_en`` through the reset synchronizers' bypass to the
asynchronous reset pins of every flop, timed as recovery in one 7.142 ns
cycle.

``scan_en`` changes only with the clocks stopped or slowed to the shift
period, so the path has several cycles. A plain multicycle of 5 gave hold
-27.5 ns on the ``axi_aclk`` endpoints, because the hold count is in periods
of the launching clock. Multicycles for each capturing clock with ``-end``
(5 ``clk`` or 2 ``axi_aclk`` periods, hold at the launch edge) fixed it, and
the next run read WNS -0.475 ns before the clock tree. The exception stands
only in the flow's branch of the functional constraints; sign-off holds
``scan_en`` at 0 by case analysis.
