# Placed netlist for the equivalence check
# The scan outputs are taken off: the RTL ties them low, while the stitched netlist drives
# them from the last flop of each chain. With scan_en held low nothing else of the chains
# reaches an output. RESULTS_DIR and EQUIV_NETLIST come from the Makefile.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQUIV_NETLIST)
