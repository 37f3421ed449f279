# Extended-temperature ECO on the routed base: 60 ps hold uncertainty and a 0.7 ns
# transition limit. ECO_BASE holds the copy of the base, ECO_PARASITICS its sign-off
# parasitics, and ECO_DIR gets the results.
set base $::env(ECO_BASE)
set parasitics $::env(ECO_PARASITICS)
set out $::env(ECO_DIR)
set most_changes 1500
set most_move_um 5.0
file mkdir $out/reports

# Libraries at both corners
source $::env(FLOW_ROOT)/flow/corners.tcl

# The platform's barred cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Base layout, ECO constraints and the base parasitics
# The parasitics are sign-off's, with max RC at the slow corner and min RC at the fast
# one. The flow's own extraction gives long wires far less resistance (a third, on one
# 1.1 mm net), and with it the repair missed slews of 0.8 ns that sign-off found.
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/jxbar_func_eco.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/layer_rc.tcl
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
source $::env(FLOW_ROOT)/flow/global_route.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Before the ECO
puts [format "eco: base setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -violators > $out/reports/slew_before.rpt

# Fillers out, then the cells and nets as they stand
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Base cells and clock nets untouched
# The repairs only add cells. An upsized base cell can find no room within 5 um in
# the denser rows, so every base cell keeps its size and place, and the clock nets (tree,
# clock gates, AXI balance buffers and SRAM clock buffers) keep their loads.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}

# Repairs
# A net that a repair changes is priced by its new global route, and every other net
# keeps the base's extracted parasitics, which are read again over the estimates.
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# Transition to the new limit
# The new nets are timed by estimates, which share the flow extraction's low resistance,
# so a fifth of the limit is kept in hand.
repair_design -slew_margin 20

# Hold with 60 ps uncertainty, and 30 ps in hand for the new wires
repair_timing -hold -hold_margin 0.03 -skip_cell_moves

# Setup is repaired only if the repairs above cost it
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.05} {
    repair_timing -setup -setup_margin 0.05 -skip_cell_moves -skip_pin_swap
}

# Count of new and resized cells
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
puts "eco: [llength $added] cells added, [llength $resized] resized"
if {[llength $added] + [llength $resized] > $most_changes} {
    error "the ECO adds or resizes [expr {[llength $added] + [llength $resized]}] cells, over $most_changes"
}

# Legal places for new and resized cells only
# Every other cell goes back to where it stood and is locked while the new ones are
# legalized. Then each base cell gets its own status back, and dont_touch comes off.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y status
    $inst setLocation $x $y
    if {$name ni $resized} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
check_placement -verbose

# Displacement of the cells that were there before
set largest 0.0
set largest_name none
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    set move [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($microns)}]
    if {$move > $largest} {
        set largest $move
        set largest_name $name
    }
}
puts "eco: largest move of a base cell [format %.2f $largest] um, $largest_name"
if {$largest > $most_move_um} {
    error "$largest_name moved [format %.2f $largest] um, over $most_move_um um"
}

# Wires of the nets whose pins changed or moved
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [dict get $before [$inst getName]] master x y
            if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        incr touched
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "eco: $touched nets to route again"

# Routing of the touched nets
global_route -end_incremental
detailed_route -droute_end_iter 64 -output_drc $out/reports/route_drc.rpt -verbose 1

# Fill and supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# Cells added by the whole ECO, antenna diodes included
set added 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    if {![dict exists $before [$inst getName]]} { incr added }
}
puts "eco: [expr {$added + [llength $resized]}] cells added or resized in all"
if {$added + [llength $resized] > $most_changes} {
    error "the ECO adds or resizes [expr {$added + [llength $resized]}] cells, over $most_changes"
}

# Results
write_db $out/jxbar_eco.odb
write_def $out/jxbar_eco.def
write_verilog -remove_cells {sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2} $out/jxbar_eco.v
write_sdc $out/jxbar_eco.sdc
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/jxbar_eco.spef

# Routed timing of the ECO
# The flow's extraction reads long wires faster than sign-off does, so these figures are
# a first look, and sign-off's run on the ECO is the judge.
read_spef -corner slow $out/jxbar_eco.spef
read_spef -corner fast $out/jxbar_eco.spef
foreach corner {slow fast} {
    report_check_types -corner $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 3 > $out/reports/checks_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/limits.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/setup.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
puts [format "eco: routed setup %.3f ns, hold %.3f ns, %d pins over the transition limit" $setup $hold $slews]
if {$setup < 0 || $hold < 0 || $slews > 0} { error "the routed ECO misses its targets" }
