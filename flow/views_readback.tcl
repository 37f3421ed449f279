# Base views read back in a fresh timer session, at one corner. READBACK_MODEL is "block"
# for the block's Liberty model in a wrapper, or "flat" for the view netlist with the
# corner's SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEW_DIR)
set out $::env(READBACK_DIR)
set model $::env(READBACK_MODEL)
set corner $::env(READBACK_CORNER)
set session ${model}_$corner

array set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_libraries {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Kit cells, which the SDC's driving cells name in both sessions
read_liberty $platform/lib/$cell_libraries($corner).lib

if {$model eq "block"} {
    read_liberty $views/jxbar_$corner.lib

    # Wrapper with the block's ports, taken from the view netlist's declarations
    set netlist [open $views/jxbar.v]
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range port]} {
            lappend declarations [list $direction $range $port]
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $netlist
    set ports [lmap declaration $declarations { lindex $declaration 2 }]
    set wrapper [open $out/wrapper.v w]
    puts $wrapper "module jxbar_wrapper ([join $ports {, }]);"
    foreach declaration $declarations {
        puts $wrapper " [join $declaration { }];"
    }
    puts $wrapper " jxbar u_jxbar ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/wrapper.v
    link_design jxbar_wrapper

    # The reference registers of the port budgets are inside the model, so the delays count
    # from the clock edge at the block's pin. The flat paths show the latency that this drops.
    set source [open $views/jxbar.sdc]
    set constraints [open $out/$session.sdc w]
    foreach line [split [read $source] "\n"] {
        if {[string match "current_design *" $line]} continue
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        puts $constraints $line
    }
    close $source
    close $constraints
    read_sdc $out/$session.sdc
} else {
    foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty $sram/lib/${name}_$sram_libraries($corner).lib
    }
    read_verilog $views/jxbar.v
    link_design jxbar
    read_sdc $views/jxbar.sdc
    read_spef $views/jxbar_$corner.spef
    report_parasitic_annotation > $out/${session}_annotation.rpt
}
set_operating_conditions -analysis_type on_chip_variation

# Boundary paths
proc nanoseconds {seconds} { expr {$seconds * 1e9} }
set inputs {ig0_data[0] ig0_valid eg0_ready s_axi_arvalid s_axi_awaddr[2]}
set outputs {ig0_credit_valid[0] eg0_valid eg0_data[0] s_axi_rdata[0] s_axi_bvalid}
set summary [open $out/${session}_paths.txt w]
file delete $out/${session}_paths.rpt
foreach port [concat $inputs $outputs] {
    set side [expr {$port in $inputs ? "-from" : "-to"}]
    foreach delay {max min} {
        set found [find_timing_paths $side [get_ports $port] -path_delay $delay]
        if {![llength $found]} {
            error "no $delay path at $port"
        }
        set end [lindex $found 0]
        puts $summary [format "%-10s %-20s %s slack %7.3f arrival %7.3f required %7.3f capture_latency %7.3f %s -> %s" \
            $session $port $delay [nanoseconds [$end slack]] [nanoseconds [$end data_arrival_time]] \
            [nanoseconds [$end data_required_time]] [nanoseconds [$end target_clk_delay]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        report_checks $side [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 3 >> $out/${session}_paths.rpt
    }
}
close $summary
