# Hold repair on the routed layout
# The repairs after global routing leave every hold path at least 100 ps in hand by their
# estimates, but the routed layout read 40 ps less at the fast corner into one crosspoint
# SRAM's write data, and sign-off's extraction a further 40 ps less, so that path missed by
# 0.2 ps at sign-off (run f38). The routed layout is extracted here and hold is repaired
# again to 80 ps. Only buffers are added: no cell is resized or moved, and only the nets
# that the buffers cut are routed again.
set hold_margin 0.08
set block [ord::get_db_block]

# Routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
read_spef $spef
puts [format "route hold: before, hold %.3f ns, setup %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Cells and nets as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}

# Repair, with new nets priced by their global routes
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $spef
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "route hold: $added buffers added"

# SRAM inputs behind new buffers
# Sign-off's extraction read a hold buffer's net into a crosspoint SRAM's write data at
# 0.682 ns where this one read 0.581 ns, against the SRAM's limit of 0.595 ns. A new
# buffer that drives an SRAM input is made stronger until that input reads at most 0.50 ns.
set sram_slew_most 0.50
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set upsized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set driver ""
        foreach source [$net getITerms] {
            if {[$source isOutputSignal]} { set driver [$source getInst] }
        }
        if {$driver eq "" || [dict exists $before [$driver getName]]} continue
        while {[get_property $pin slew_max] > $sram_slew_most} {
            set master [[$driver getMaster] getName]
            if {![dict exists $stronger $master]} break
            $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
            estimate_parasitics -global_routing
            read_spef $spef
            incr upsized
        }
        if {[get_property $pin slew_max] > $sram_slew_most} {
            puts [format "route hold: %s reads %.3f ns behind %s" [get_full_name $pin] \
                [get_property $pin slew_max] [[$driver getMaster] getName]]
        }
    }
}
puts "route hold: $upsized buffers made stronger for SRAM inputs"

# New cells legalized around the locked routed ones
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 2] }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq $pins} continue
    incr touched
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route hold: $touched nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args
if {[repair_antennas]} {
    detailed_route {*}$::all_args
}
