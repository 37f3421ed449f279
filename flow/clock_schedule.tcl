# Clock schedule after the tree: axi_aclk balanced to clk and the SRAM clock pins ahead of
# their neighbouring registers, then timing repair against the built tree

source $::env(FLOW_ROOT)/flow/clock_arrival.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# axi_aclk against clk
# The register unit trades data with core registers on every other clk edge, so the AXI
# tree must meet the clk tree within 150 ps. It holds a fortieth of the sinks and comes
# out up to a nanosecond earlier, so buffers in series go ahead of its root. These
# estimates differ from the routed layout by up to 210 ps for the difference of the two
# trees (r8: -137 ps, s14: +67 ps, release 1.1's layout of run f36: +211 ps, with clk
# 0.2 ns faster when routed), so the AXI tree is set 80 to 120 ps earlier than clk here:
# strong buffers first, then small ones for the last step, since one sg13g2_buf_4 moves
# it by about 120 ps.
set core_mean [::jxbar::flop_arrival clk]
set axi_mean [::jxbar::flop_arrival axi_aclk]
set balance_buffers 0
foreach {cell aim} {sg13g2_buf_4 -0.20 sg13g2_buf_1 -0.12} {
    while {$axi_mean - $core_mean < $aim && $balance_buffers < 40} {
        set root [get_nets -of_objects [get_ports axi_aclk]]
        insert_buffer -buffer_cell $cell -net $root -buffer_name axi_balance -net_name axi_balance
        incr balance_buffers
        estimate_parasitics -placement
        set axi_mean [::jxbar::flop_arrival axi_aclk]
        puts [format "clock balance: %s, axi_aclk %+.3f ns from clk" $cell [expr {$axi_mean - $core_mean}]]
    }
}
puts [format "clock balance: clk %.3f ns, axi_aclk %.3f ns at the flops, %d buffers ahead of the AXI tree" \
    $core_mean $axi_mean $balance_buffers]
if {abs($core_mean - $axi_mean) > 0.15} { error "axi_aclk stays [format %.3f [expr {$core_mean - $axi_mean}]] ns from clk" }

# SRAM clock pins
# Each SRAM's clock pins (off the net while the tree was built) hang on one new buffer
# that is fed from a plain branch of the clk tree, chosen so that the pins see the clock
# 0.3 to 0.5 ns ahead of the flops around the SRAM. That gives the read data the time and
# the SRAM inputs the hold margin. The tree builder takes no latency for single pins.
# Sign-off's extraction has moved single leads by -107 to +90 ps from these estimates
# (runs r8 and s14). On release 1.1's layouts the routed leads came out 42 ps shorter to
# 93 ps longer than estimated (runs g35 and f36), so the estimate aims at 0.37 ns and keeps
# inside 0.35 to 0.39 ns.
set lead 0.37
set lead_least 0.35
set lead_most 0.39
# A weak buffer far from its SRAM gave the clock pins 1.09 ns at sign-off, against the
# SRAM's 0.595 ns (0.476 ns at typical), so a try whose pins read over 0.30 ns here is
# not taken.
set clock_slew_most 0.30
set neighbourhood 120.0
set reaches {900.0 1800.0 2700.0}
set strengths {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set tree_nets [::jxbar::plain_tree_nets clk]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    incr index
    set clock_pins [::jxbar::sram_clock_pins $inst]
    set neighbours [::jxbar::sram_neighbours $inst $neighbourhood]
    set target [expr {$neighbours - $lead}]

    # Branches are sought around the middle of the clock pins
    set x 0
    set y 0
    foreach iterm $clock_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $clock_pins]}]
    set y [expr {$y / [llength $clock_pins]}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_lead_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $clock_pins { $iterm connect $net }
    set pin [lindex [get_pins -of_objects [get_nets sram_clock_$index] -filter "direction == input"] 0]

    # Branches near by with room for one more load, nearest the target first. Each is
    # tried with buffers of falling strength until the pins' arrival falls inside the
    # window; otherwise the closest try is kept and reported.
    # A deep tree can leave no early enough branch near an SRAM in a corner: the search
    # then reaches further towards the root.
    set candidates {}
    foreach reach $reaches {
        foreach tree_net $tree_nets {
            if {[::jxbar::load_count $tree_net] >= 8} continue
            set source [::jxbar::driver $tree_net]
            if {$source eq ""} continue
            lassign [$source getAvgXY] found source_x source_y
            if {abs($source_x - $x) + abs($source_y - $y) > [expr {round($reach * [$block getDbUnitsPerMicron])}]} continue
            set time [::jxbar::arrival [get_pins -of_objects [get_nets [$tree_net getName]] -filter "direction == output"] clk]
            if {$time eq "" || $time > $target} continue
            lappend candidates [list [expr {abs($time + 0.15 - $target)}] $tree_net $source_x $source_y]
        }
        if {[llength $candidates]} break
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 39] {
        lassign $candidate estimate tree_net source_x source_y
        # The new buffer stands at the branch's driver and drives the way to the SRAM
        $buffer setLocation $source_x $source_y
        [$buffer findITerm A] connect $tree_net
        foreach strength $strengths {
            $buffer swapMaster [[ord::get_db] findMaster $strength]
            estimate_parasitics -placement
            set time [::jxbar::arrival $pin clk]
            set slew [get_property $pin slew_max]
            if {$slew > $clock_slew_most} continue
            set miss [expr {abs($neighbours - $time - $lead)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $tree_net $strength $time $source_x $source_y] }
            if {$neighbours - $time <= $lead_most} break
        }
        if {$slew <= $clock_slew_most && $neighbours - $time >= $lead_least && $neighbours - $time <= $lead_most} break
        [$buffer findITerm A] disconnect
    }
    if {$best eq ""} { error "no branch of the clk tree within $reach um of $name drives its clock pins under $clock_slew_most ns" }
    lassign $best miss chosen strength time source_x source_y
    if {[[$buffer findITerm A] getNet] ne $chosen || [[$buffer getMaster] getName] ne $strength} {
        if {[[$buffer findITerm A] getNet] ne "NULL"} { [$buffer findITerm A] disconnect }
        $buffer setLocation $source_x $source_y
        [$buffer findITerm A] connect $chosen
        $buffer swapMaster [[ord::get_db] findMaster $strength]
        estimate_parasitics -placement
    }
    set ahead [expr {$neighbours - $time}]
    puts [format "clock lead: %s %.3f ns ahead of its flops (%.3f ns), %s fed from %s, slew %.3f ns" \
        $name $ahead $neighbours $strength [$chosen getName] [get_property $pin slew_max]]
    if {$ahead < $lead_least || $ahead > $lead_most} {
        puts "WARNING: $name is [format %.3f $ahead] ns ahead of its flops, outside $lead_least to $lead_most ns"
    }
}

# Supplies of the new buffers, then legal places
global_connect
detailed_placement

# Constraints again, now with the tree: port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(JXBAR_SDC)

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
