# Clock tree settings

# Liberty's fanout limit of 8 binds the tree too, leaves included. The aim of 150 ps at
# the register clock pins (slow corner) keeps them under sign-off's 150 ps at typical.
# Without a buffer distance the tree picks its own, which gave the shortest latency
# (2.2 ns, against 3.4 ns at 100 um). CTS_ARGS replaces the flow's own options.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_slew 0.15

# SRAM clock pins stay off the tree while it is built, and are hung on an earlier branch
# of it afterwards
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_prepare.tcl

# Timing repair waits until the SRAM clocks are scheduled and the constraints are read
# again against the built tree (port budgets from the mean clock arrival)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/clock_schedule.tcl
export JXBAR_SDC = $(SDC_FILE)

# Hold into the SRAMs needs a margin of about 0.1 ns
export HOLD_SLACK_MARGIN = 0.1

# Setup is repaired to 200 ps rather than to zero, because sign-off's extraction and
# derates read worse than the flow's. At 50 ps, release 1.1's gate engines ended 92 ps
# short at sign-off, and at 200 ps they ended 82 ps over (run g35).
export SETUP_SLACK_MARGIN = 0.20
