p3: sixteen scan chains at QUEUES 4
===================================

With ten scan ports the stitch made eight ``clk`` chains of 1,385 flops and two
``axi_aclk`` chains of 126, and the floorplan check failed on chain length, as
it should. With the scan ports widened to 16 and the chain count taken from
the ports, the same placement gave fourteen ``clk`` chains of 639 or 640
flops and two ``axi_aclk`` chains of 126. Every chain runs from its
``scan_in`` bit to its ``scan_out`` bit, none mixes clocks and none ends on a
synchronizer's first stage. The netlist had 52,276 logic cells at QUEUES 4.

The equivalence check's bad copy first swapped the inputs of an arbitrary gate
and took 9 min 22 s to be refused. A gate that drives an SRAM pin is refused
in 71 s, so the bad copy now picks one of those.
