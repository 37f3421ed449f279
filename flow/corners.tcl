# Slow and fast corners with the cells' and both SRAMs' Liberty
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

define_corners slow fast
foreach {corner cells rams} [list \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C] {
    read_liberty -corner $corner $cells
    foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty -corner $corner $sram/lib/${name}_$rams.lib
    }
}
