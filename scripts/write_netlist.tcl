# Netlist of a saved layout, for gate-level simulation
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
