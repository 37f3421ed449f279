# After the rows exist: pins, then scan flops (before any power grid is built)
source $::env(FLOW_ROOT)/flow/pins.tcl
source $::env(FLOW_ROOT)/flow/scan_insert.tcl
