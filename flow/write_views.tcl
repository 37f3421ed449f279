# Hand-off views of one routed revision. VIEW_CORNER names one corner's Liberty model, or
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

# Abstract, netlist and the resolved constraints
# The slow parasitics come first, so that the port budgets are referenced to the register
# nearest the mean clock arrival under sign-off's slow extraction. The netlist leaves out the
# fill cells, which carry no logic, and keeps the antenna diodes, whose pins the SPEF names.
source $::env(FLOW_ROOT)/flow/layer_rc.tcl
read_spef $views/jxbar_$library_corner.spef
if {$corner eq "layout"} {
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    # The block is signed off with no chip wire over it, so the abstract closes every layer
    # that it uses over the whole outline, pins aside.
    write_abstract_lef -bloat_occupied_layers $views/jxbar.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/jxbar.v
    write_sdc $views/jxbar.sdc
    exit
}

# The model reads the written constraints without their driving cells, which name the
# layout session's slow cells, and whose delay the chip's own drivers replace.
set source [open $views/jxbar.sdc]
set model [open $views/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $model $line
    }
}
close $source
close $model
read_sdc $views/model_$corner.sdc
write_timing_model -library_name jxbar_$corner $views/jxbar_$corner.lib
