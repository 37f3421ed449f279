# Setup and hold repair on the routed layout
# The repairs after global routing leave every hold path at least 100 ps in hand by their
# estimates, but the routed layout read 40 ps less at the fast corner into one crosspoint
# SRAM's write data, and sign-off's extraction a further 40 ps less, so that path missed by
# 0.2 ps at sign-off (run f38). Sign-off times the slow corner with the extraction's
# capacitance raised by 12% and the fast corner with it lowered by 12% (its maximum and
# minimum RC), which the flow's nominal extraction left out, so deep paths read up to
# 0.2 ns better here than at sign-off (run f60). The routed layout is extracted here,
# scaled to both corners, and setup is repaired by sizing and buffering, then hold by
# buffers. No cell moves, and only the nets whose cells changed are routed again.
set setup_margin 0.03
set hold_margin 0.08
set block [ord::get_db_block]

# Routed parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
proc ::jxbar_scaled_spef {spef scale path} {
    set in [open $spef]
    set out [open $path w]
    set text [read $in]
    close $in
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "$spef has no C_UNIT line of 1 PF"
    }
    puts -nonewline $out $text
    close $out
}
set corner_spef [dict create slow 1.12 fast 0.88]
dict for {corner scale} $corner_spef {
    ::jxbar_scaled_spef $spef $scale [file rootname $spef]_$corner.spef
}
proc ::jxbar_read_corners {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}
::jxbar_read_corners $spef
puts [format "route repair: before, hold %.3f ns, setup %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Cells and nets as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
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
::jxbar_read_corners $spef
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_pin_swap -skip_remap -skip_gate_cloning
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
puts "route repair: [llength $added] cells added, [llength $resized] resized"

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
            ::jxbar_read_corners $spef
            incr upsized
        }
        if {[get_property $pin slew_max] > $sram_slew_most} {
            puts [format "route repair: %s reads %.3f ns behind %s" [get_full_name $pin] \
                [get_property $pin slew_max] [[$driver getMaster] getName]]
        }
    }
}
puts "route repair: $upsized buffers made stronger for SRAM inputs"

# New and resized cells legalized around the locked routed ones
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $name ni $resized} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 3] }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
check_placement -verbose

# Nets whose pins changed, or whose cells were resized or moved, are routed again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set inst [$iterm getInst]
        lassign [dict get $before [$inst getName]] master x y
        if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} { set changed 1 }
    }
    if {!$changed} continue
    incr touched
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route repair: $touched nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args
if {[repair_antennas]} {
    detailed_route {*}$::all_args
}
