r7: first routed layout and sign-off timing
===========================================

Detailed routing took 36 s and ended with no violation. The first pass left
349 antenna violations, which five diodes of antenna repair cleared.

Sign-off's electrical check then failed on nine ``scan_in`` ports with no
buffer, because the flow buffers the ports before the chains exist. The
stitch script now buffers the scan ports it connects, and a later run caught
those buffers' unconnected supplies, so the script connects them too.

The next sign-off timing run passed slack, electrical and clocks, with setup
+0.150 ns at the slow corner and hold +0.017 ns at the fast corner. The
``axi_aclk`` tree arrived 147 ps before ``clk`` at every corner, just inside
the 150 ps allowed, so buffers were added ahead of the AXI root. The flow's
estimate of the area growth from synthesis to the routed design went from
1.20 to the measured 1.13, which brought the utilization from 50.5% to 52%.
