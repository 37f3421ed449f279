# Clock arrival helpers, shared by the clock schedule and its check
# The flow sources its hooks inside a proc, so the helpers live in ::jxbar.

namespace eval ::jxbar {
    proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

    # Clock arrival at a pin, rising edge, midway between early and late
    proc arrival {pin clock {corner slow}} {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
        expr {($early + $late) / 2}
    }

    # Mean clock arrival at the flops of a clock, optionally only those inside a box (um)
    proc flop_arrival {clock {box {}} {corner slow}} {
        set block [ord::get_db_block]
        set times {}
        foreach pin [all_registers -clock_pins] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
            if {[llength $box]} {
                lassign [$inst getLocation] x y
                lassign $box lx ly ux uy
                set x [um $x]
                set y [um $y]
                if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} continue
            }
            set time [arrival $pin $clock $corner]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} { return "" }
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }

    # Clock pins of an SRAM
    proc sram_clock_pins {inst} {
        lmap iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} { set iterm } else continue
        }
    }

    # Mean clk arrival at the flops within a distance (um) of an SRAM's outline
    proc sram_neighbours {inst distance {corner slow}} {
        set box [$inst getBBox]
        flop_arrival clk [list [expr {[um [$box xMin]] - $distance}] [expr {[um [$box yMin]] - $distance}] \
            [expr {[um [$box xMax]] + $distance}] [expr {[um [$box yMax]] + $distance}]] $corner
    }

    # Nets of a clock tree that carry the clock unchanged and ungated: from the port
    # through buffers and an even number of inverters, never through a clock gate
    proc plain_tree_nets {port} {
        set block [ord::get_db_block]
        set found {}
        set queue [list [list [[$block findBTerm $port] getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net inverted
            if {!$inverted} { lappend found $net }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name [[[$iterm getInst] getMaster] getName]
                if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $name]}]]
                    }
                }
            }
        }
        return $found
    }

    proc driver {net} {
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
        return ""
    }

    proc load_count {net} {
        set count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
        return $count
    }
}
