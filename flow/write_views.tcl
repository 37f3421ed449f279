# Hand-off views of the routed block. VIEW_CORNER names one corner's Liberty model, or
# "layout" for the abstract, netlist and constraints. Each corner's model is written in a
# session of its own, because with several corners loaded the fast model gets slow delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

array set cell_libraries [list \
    slow sg13g2_stdcell_slow_1p08V_125C \
    typ sg13g2_stdcell_typ_1p20V_25C \
    fast sg13g2_stdcell_fast_1p32V_m40C]
array set sram_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set library_corner [expr {$corner eq "layout" ? "slow" : $corner}]
read_liberty $platform/lib/$cell_libraries($library_corner).lib
foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/lib/${name}_$sram_libraries($library_corner).lib
}
read_db $::env(VIEW_DATABASE)

# Routed constraints, with the tree built
set ::clock_tree_built 1
set constraints $::env(FLOW_ROOT)/constraints/jxbar_func.sdc

if {$corner eq "layout"} {
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    write_abstract_lef $views/jxbar.lef
    write_verilog $views/jxbar.v
    write_sdc $views/jxbar.sdc
    exit
}

# The model leaves the ports' drive to the chip, so it reads the constraints without
# their driving cell, whose delay would otherwise be counted into every arc.
set source [open $constraints]
set model [open $views/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $model $line
    }
}
close $source
close $model
read_sdc $views/model_$corner.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name jxbar_$corner $views/jxbar_$corner.lib
