# Clock targets of a layout at the slow corner: axi_aclk within 150 ps of clk at the flops,
# and every SRAM's clock pins 0.3 to 0.5 ns ahead of the flops around it. The fast corner
# is reported beside it. Any miss ends the session with an error.
# CHECK_DATABASE and CHECK_SPEF (empty before routing) come from the Makefile.

source $::env(FLOW_ROOT)/flow/corners.tcl
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/jxbar_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/layer_rc.tcl
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
source $::env(FLOW_ROOT)/flow/clock_arrival.tcl

set faults {}
set balance_most 0.15
set lead_least 0.3
set lead_most 0.5
set neighbourhood 120.0

# axi_aclk against clk
foreach corner {slow fast} {
    set core [::jxbar::flop_arrival clk {} $corner]
    set axi [::jxbar::flop_arrival axi_aclk {} $corner]
    puts [format "%s: clk %.3f ns, axi_aclk %.3f ns at the flops" $corner $core $axi]
    if {$corner eq "slow" && abs($core - $axi) > $balance_most} {
        lappend faults [format "axi_aclk is %.3f ns from clk" [expr {$axi - $core}]]
    }
}

# SRAM clock pins against their neighbours
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [get_pins $name/[[[lindex [::jxbar::sram_clock_pins $inst] 0] getMTerm] getName]]
    foreach corner {slow fast} {
        set neighbours [::jxbar::sram_neighbours $inst $neighbourhood $corner]
        set ahead [expr {$neighbours - [::jxbar::arrival $pin clk $corner]}]
        puts [format "%s: %s %.3f ns ahead of its flops" $corner $name $ahead]
        if {$corner eq "slow" && ($ahead < $lead_least || $ahead > $lead_most)} {
            lappend faults [format "%s is %.3f ns ahead of its flops, outside %.1f to %.1f ns" $name $ahead $lead_least $lead_most]
        }
    }
}

if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    error "[llength $faults] clock targets missed"
}
puts "clock targets hold"
