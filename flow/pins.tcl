# Pins: ingress west and egress east at the height of their units, the rest south
source $::env(FLOW_ROOT)/flow/geometry.tcl

lassign [::jxbar::die] die_lx die_ly die_ux die_uy

# Ports are taken in the order given, bit 0 first, and spread evenly over a span
proc ::jxbar::ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits [get_ports $pattern]
        if {![llength $bits]} { error "no port matches $pattern" }
        set named {}
        foreach bit $bits { lappend named [get_full_name $bit] }
        lappend found {*}[lsort -dictionary $named]
    }
    return $found
}
proc ::jxbar::spread {names edge from to} {
    lassign [die] die_lx die_ly die_ux die_uy
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer Metal3 -location [list $die_lx $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer Metal3 -location [list $die_ux $position] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer Metal2 -location [list $position $die_ly] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# Ingress, west: cell words in, credits out, over the middle 80% of the port's segment
for {set port 0} {$port < 4} {incr port} {
    lassign [::jxbar::side_segment $port] bottom top
    set margin [expr {0.1 * ($top - $bottom)}]
    set names [::jxbar::ports [list ig${port}_valid ig${port}_first ig${port}_data* \
        ig${port}_credit_init ig${port}_credit_valid* ig${port}_credit_class*]]
    ::jxbar::spread $names west [expr {$bottom + $margin}] [expr {$top - $margin}]
}

# Egress, east
for {set port 0} {$port < 4} {incr port} {
    lassign [::jxbar::side_segment $port] bottom top
    set margin [expr {0.1 * ($top - $bottom)}]
    set names [::jxbar::ports [list eg${port}_ready eg${port}_valid eg${port}_first eg${port}_last \
        eg${port}_abort eg${port}_express eg${port}_data*]]
    ::jxbar::spread $names east [expr {$bottom + $margin}] [expr {$top - $margin}]
}

# South, west to east: PTP time, the lower half of the scan chains, clocks and resets, the
# upper half of the scan chains, AXI
proc ::jxbar::at {share} {
    lassign [die] die_lx die_ly die_ux
    expr {$die_lx + $share * ($die_ux - $die_lx)}
}
::jxbar::spread [::jxbar::ports {ptp_time*}] south [::jxbar::at 0.04] [::jxbar::at 0.36]
set chain_count [llength [get_ports {scan_in[*]}]]
if {[llength [get_ports {scan_out[*]}]] != $chain_count} { error "scan_in and scan_out differ in width" }
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $chain_count / 2} {
        lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
::jxbar::spread $scan_west south [::jxbar::at 0.38] [::jxbar::at 0.46]
::jxbar::spread [::jxbar::ports {rst_n clk scan_en axi_aclk axi_aresetn}] south [::jxbar::at 0.47] [::jxbar::at 0.53]
::jxbar::spread $scan_east south [::jxbar::at 0.54] [::jxbar::at 0.62]
::jxbar::spread [::jxbar::ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}] south [::jxbar::at 0.64] [::jxbar::at 0.96]

# Every port must have a place now
foreach port [get_ports *] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [get_full_name $port] was given no place"
    }
}
