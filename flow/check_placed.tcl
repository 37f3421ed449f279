# Placed design: constraints complete and matching, macros legal, supplies connected.
# Writes the placed DEF when everything holds; any fault ends the session with an error.
# RESULTS_DIR and CHECK_SDC come from the Makefile.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(RESULTS_DIR)
set faults {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb
set block [ord::get_db_block]

# Constraints of one mode (CHECK_SDC); a pattern that matches nothing only warns
with_output_to_variable text { read_sdc $::env(CHECK_SDC) }
puts $text
foreach line [split $text \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} { lappend faults "$::env(CHECK_SDC): $line" }
}
source $::env(FLOW_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement
with_output_to_variable report { check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
if {[string trim $report] ne ""} { lappend faults "$::env(CHECK_SDC): check_setup\n$report" }

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch { check_placement -verbose } message]} { lappend faults "check_placement: $message" }

# Supplies: every supply pin on its net, and each net joined to the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { lappend faults "grid of $net: $message" }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 40] { puts "FAULT $fault" }
    error "[llength $faults] faults in the placed design"
}
write_def $results/3_place.def
puts "placed design: constraints, macros and supplies hold"
