# Scan chains, stitched by location after global placement
# One chain for each bit of scan_in. The highest chain takes the axi_aclk flops and the
# others the clk flops, so no chain mixes clocks and none needs a lockup latch. Each clock's
# flops are cut into vertical strips of equal count, one chain a strip. A chain runs north
# through the west half of its strip and back south through the east half, so both ends
# lie near the south edge, where its pins are.

set block [ord::get_db_block]
set max_length 700

# The clock port that a flop's clock pin leads back to, through clock gates and buffers
proc ::jxbar_clock_root {iterm} {
    set block [ord::get_db_block]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set iterm $input
    }
    return ""
}

# Flops by clock, with their places
set domains [dict create clk {} axi_aclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [::jxbar_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} { error "flop [$inst getName] has clock root '$root'" }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

# A synchronizer's first stage may not end a chain (its input is foreign)
proc ::jxbar_first_stage {inst} { string match *stage1* [$inst getName] }

# Cut a clock's flops into chains
proc ::jxbar_chains {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [lmap item [concat $north $south] { lindex $item 0 }]
        if {[::jxbar_first_stage [lindex $order end]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        lappend chains $order
    }
    return $chains
}

# Chains from the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
# Release 1.1 has about 10,720 clk flops, more than 15 chains of 700 hold, and the
# 252 axi_aclk flops fit one chain
set axi_chains 1
set core_chains [expr {$chain_count - $axi_chains}]
if {$core_chains < 1} { error "$chain_count scan inputs leave no chain for clk" }
if {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL" || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
    error "scan_in and scan_out differ in width"
}

puts "scan flops: [llength [dict get $domains clk]] on clk in $core_chains chains, [llength [dict get $domains axi_aclk]] on axi_aclk in $axi_chains chains"
set chains [concat [::jxbar_chains [dict get $domains clk] $core_chains] [::jxbar_chains [dict get $domains axi_aclk] $axi_chains]]

# Rewire: scan_in[k] to the first SCD, each Q to the next SCD, the last Q to scan_out[k].
# The scan outputs lose their tie cells (or the buffers after a shared one).
proc ::jxbar_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A net that nothing reads any more goes, with the cells that only drove it
proc ::jxbar_prune {net} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    if {[llength [$net getBTerms]]} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set busy 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { ::jxbar_prune $input }
    }
}

set index 0
foreach order $chains {
    # The floorplan check fails a long chain; the flow goes on so that timing can be read
    if {[llength $order] > $max_length} { puts "WARNING: chain $index holds [llength $order] flops, over $max_length" }
    set previous [::jxbar_port_net "scan_in\[$index\]"]
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port connect $previous
    if {$tied ne "NULL"} { ::jxbar_prune $tied }
    puts "scan chain $index: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr index
}

# Port buffers
# The flow buffered the ports before the chains existed, so each scan port gets its buffer
# here, at the port's place on the core's edge, and is legalized with the rest.
proc ::jxbar_port_buffer {bterm} {
    set block [ord::get_db_block]
    regsub -all {[][]} [$bterm getName] _ stem
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${stem}buffer]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block ${stem}buffered]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    ::jxbar_port_buffer [$block findBTerm "scan_in\[$chain\]"]
    ::jxbar_port_buffer [$block findBTerm "scan_out\[$chain\]"]
}

# Supplies of the new buffers
global_connect
