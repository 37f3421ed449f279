# Floorplan geometry of jxbar, worked out from the core that initialize_floorplan made.
# Sourced by the floorplan, macro and pin scripts, which run inside the flow's procs,
# so everything lives in the namespace ::jxbar.

namespace eval ::jxbar {
    # Sizes in microns
    variable ram2_width 702.83
    variable ram2_height 136.97
    variable ram1_width 416.64
    variable ram1_height 118.78
    variable south_band 150.0
    variable channel_least 80.0
    variable channel_most 125.0
    variable spine_top_margin 20.0
    variable pair_gap 10.0
    variable gate_channel 120.0
    variable gate_clearance 120.0
    variable row_height 3.78
    variable track_x 0.48

    proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
    proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

    # Core and die in microns
    proc core {} {
        set box [[ord::get_db_block] getCoreArea]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
    proc die {} {
        set box [[ord::get_db_block] getDieArea]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }

    # Macro origins go on the vertical tracks in x and on the rows in y
    proc snap_x {x {round round}} {
        variable track_x
        expr {[tcl::mathfunc::$round [expr {$x / $track_x}]] * $track_x}
    }
    proc snap_y {y} {
        variable row_height
        lassign [core] core_lx core_ly
        expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}
    }

    # The spine: six facing pairs of two-port SRAMs above the south band, centred in x.
    # Slot 0 is the lowest SRAM. The lower SRAM of a pair is mirrored (MX) so that both
    # pin edges face the pair's channel.
    proc spine_x {} {
        variable ram2_width
        lassign [core] core_lx core_ly core_ux core_uy
        snap_x [expr {($core_lx + $core_ux - $ram2_width) / 2}]
    }
    # Channels share the height left above the south band, from 80 to 125 um. What a
    # larger core leaves over stays north of the spine, between the gate list SRAMs.
    # At 110 um the mouths of the channels overflowed at global route by a track or two
    # (run g29), and 125 um gives each mouth two more rows of routing cells.
    proc channel {} {
        variable ram2_height
        variable south_band
        variable pair_gap
        variable channel_least
        variable channel_most
        variable spine_top_margin
        lassign [core] core_lx core_ly core_ux core_uy
        set free [expr {$core_uy - $core_ly - $south_band - $spine_top_margin - 12 * $ram2_height - 5 * $pair_gap}]
        set channel [expr {min($free / 6, $channel_most)}]
        if {$channel < $channel_least} { error "the core leaves channels of $channel um, under $channel_least" }
        return $channel
    }
    proc pair_y {pair} {
        variable ram2_height
        variable south_band
        variable pair_gap
        lassign [core] core_lx core_ly
        expr {$core_ly + $south_band + $pair * (2 * $ram2_height + [channel] + $pair_gap)}
    }
    proc slot_y {slot} {
        variable ram2_height
        set y [pair_y [expr {$slot / 2}]]
        if {$slot % 2} { set y [expr {$y + $ram2_height + [channel]}] }
        snap_y $y
    }
    proc slot_orient {slot} { expr {$slot % 2 ? "R0" : "MX"} }
    # Output o reads the three crosspoints of band o (slots 3o to 3o+2), in the order of
    # their ingress ports, so that its scheduler sits beside all three.
    proc slot_of {ingress output} {
        set index 0
        foreach other {0 1 2 3} {
            if {$other == $output} continue
            if {$other == $ingress} { return [expr {3 * $output + $index}] }
            incr index
        }
        error "crosspoint $ingress to $output does not exist"
    }
    proc band {output} {
        variable ram2_height
        list [slot_y [expr {3 * $output}]] [expr {[slot_y [expr {3 * $output + 2}]] + $ram2_height}]
    }

    # Gate list SRAMs: rotated pairs at the north ends of the strips, gates 0 and 1 west,
    # 2 and 3 east. The pin edge of R90 faces east and that of R270 west. The outer SRAM
    # of a pair faces the channel between the two and the inner one faces the spine, where
    # its engine's logic lies. An inner SRAM facing the channel had every net of its
    # engine wrap round its south corner, which overflowed there (run g29).
    proc gate_place {gate} {
        variable ram1_width
        variable ram1_height
        variable gate_channel
        lassign [core] core_lx core_ly core_ux core_uy
        set y [snap_y [expr {$core_uy - $ram1_width - $::jxbar::row_height / 2}]]
        switch $gate {
            0 { list [snap_x $core_lx ceil] $y R90 }
            1 { list [snap_x [expr {$core_lx + $ram1_height + $gate_channel}] ceil] $y R90 }
            2 { list [snap_x [expr {$core_ux - 2 * $ram1_height - $gate_channel}] floor] $y R270 }
            3 { list [snap_x [expr {$core_ux - $ram1_height}] floor] $y R270 }
        }
    }

    # Edge spans in y that take the ingress and egress pins: above the south band and
    # below the gate list SRAMs, four equal segments from south to north.
    proc side_segment {port} {
        variable south_band
        lassign [core] core_lx core_ly
        set top [expr {[lindex [gate_place 0] 1] - 20.0}]
        set bottom [expr {$core_ly + $south_band}]
        set step [expr {($top - $bottom) / 4}]
        list [expr {$bottom + $port * $step}] [expr {$bottom + ($port + 1) * $step}]
    }

    # Instances by query
    proc macros_of {master_pattern} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $master_pattern [[$inst getMaster] getName]]} { lappend found $inst }
        }
        return $found
    }
}
