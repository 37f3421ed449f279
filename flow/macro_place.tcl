# Macro placement: the crosspoint spine and the gate list SRAMs
source $::env(FLOW_ROOT)/flow/geometry.tcl

set spine_x [::jxbar::spine_x]
foreach inst [::jxbar::macros_of RM_IHPSG13_2P_*] {
    if {![regexp {u_xpoint_([0-3])_([0-3])} [$inst getName] -> ingress output]} {
        error "two-port SRAM [$inst getName] belongs to no crosspoint"
    }
    set slot [::jxbar::slot_of $ingress $output]
    place_macro -macro_name [$inst getName] -location [list $spine_x [::jxbar::slot_y $slot]] \
        -orientation [::jxbar::slot_orient $slot] -exact
    $inst setPlacementStatus FIRM
}

foreach inst [::jxbar::macros_of RM_IHPSG13_1P_*] {
    if {![regexp {u_gate_([0-3])} [$inst getName] -> gate]} {
        error "single-port SRAM [$inst getName] belongs to no gate engine"
    }
    lassign [::jxbar::gate_place $gate] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Pairs meet back to back 10 um apart: no row there would be reachable for repair, so the
# gaps take hard blockages.
lassign [::jxbar::core] core_lx core_ly core_ux core_uy
set spine_ux [expr {$spine_x + $::jxbar::ram2_width}]
for {set pair 0} {$pair < 5} {incr pair} {
    set gap_ly [expr {[::jxbar::slot_y [expr {2 * $pair + 1}]] + $::jxbar::ram2_height}]
    set gap_uy [::jxbar::slot_y [expr {2 * $pair + 2}]]
    create_blockage -region [list $spine_x $gap_ly $spine_ux $gap_uy]
}

# The placer fills channel mouths with the strips' logic, and the routes into the channels
# then overflow there. Cells are held to a third of the mouths' area, which still leaves
# room for the write and capture registers and for later hold buffers. Over 40 um, the
# look-ahead's logic packed the next 40 um to 80% and overflowed there (run f36).
set mouth 80.0
for {set pair 0} {$pair < 6} {incr pair} {
    set channel_ly [expr {[::jxbar::slot_y [expr {2 * $pair}]] + $::jxbar::ram2_height}]
    set channel_uy [::jxbar::slot_y [expr {2 * $pair + 1}]]
    create_blockage -region [list $spine_x $channel_ly [expr {$spine_x + $mouth}] $channel_uy] -max_density 33
    create_blockage -region [list [expr {$spine_ux - $mouth}] $channel_ly $spine_ux $channel_uy] -max_density 33
}

# Channel corners
# Channel-to-channel nets leave the spine by one mouth, run along its edge and enter by
# another, and there they meet the nets of the logic placed at the corners. That overflowed
# at global route (run g29), so cells are held to 40% over 72 um on each side of the spine
# and 72 um above and below each channel.
set corner 72.0
for {set pair 0} {$pair < 6} {incr pair} {
    set channel_ly [expr {[::jxbar::slot_y [expr {2 * $pair}]] + $::jxbar::ram2_height}]
    set channel_uy [::jxbar::slot_y [expr {2 * $pair + 1}]]
    set ly [expr {$channel_ly - $corner}]
    set uy [expr {$channel_uy + $corner}]
    create_blockage -region [list [expr {$spine_x - $corner}] $ly [expr {$spine_x - 4.0}] $uy] -max_density 40
    create_blockage -region [list [expr {$spine_ux + 4.0}] $ly [expr {$spine_ux + $corner}] $uy] -max_density 40
}

# Below the gate list SRAMs
# Routes to the gate list SRAMs' pins climb past their south ends, and the repairs after
# placement packed the engines' logic there to 90% (run f36), which overflowed vertically.
# Cells are held to a third over the 100 um below the SRAMs, from the core's edge to the
# spine: at 40%, the gate engines' logic of release 1.1's mends overflowed the first route
# there by four tracks (run f44).
set gate_end 100.0
set gate_y [lindex [::jxbar::gate_place 0] 1]
create_blockage -region [list $core_lx [expr {$gate_y - $gate_end}] [expr {$spine_x - 4.0}] $gate_y] -max_density 33
create_blockage -region [list [expr {$spine_ux + 4.0}] [expr {$gate_y - $gate_end}] $core_ux $gate_y] -max_density 33

# Mouths of the gate channels
# The routes up the channel between two gate list SRAMs to their pins overflowed the margin
# route by one or two tracks on Metal4 just inside the channel's south end (run f44), so
# cells are held to 40% over the lowest 100 um of each channel.
set gate_mouth 100.0
foreach {west east} {0 1 2 3} {
    set west_ux [expr {[lindex [::jxbar::gate_place $west] 0] + $::jxbar::ram1_height}]
    set east_lx [lindex [::jxbar::gate_place $east] 0]
    create_blockage -region [list $west_ux $gate_y $east_lx [expr {$gate_y + $gate_mouth}]] -max_density 40
}
