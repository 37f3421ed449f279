# After global placement: scan chains, then buffers behind the input ports
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl
source $::env(FLOW_ROOT)/flow/port_buffers.tcl
