# Picture of the routed layout, supply nets left out so that cells and signals show
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
