# gatesyn script: jxbar at the slow corner (1.08 V, 125 C)
# Called by tools/flow.mk as: gatesyn tools/synth.tcl OUT_DIR
# Inputs come from the environment: SYNTH_FILES, SYNTH_SDC, SYNTH_QUEUES, SYNTH_THREADS,
# PLATFORM_DIR, SRAM_DIR and SIGNOFF_SDC_DIR.

set out_dir [lindex $argv 0]
set top jxbar

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, not from the library's wire load model
read_lef -tech $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef -library $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef -library $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops. The
# scan latch clock gate stays usable because the RTL instantiates it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Keep every register of the source under its own name, so that the netlist pairs with
# the RTL register by register. This must come before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart as modules only for counting; logic is optimised across them.
set_keep_hierarchy -all -across

read_rtl -top $top -parameter QUEUES=$::env(SYNTH_QUEUES) {*}$::env(SYNTH_FILES)
link_design $top

# The always-enabled gates must survive as well
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates instantiated: [llength $clock_gates]"
set_dont_touch $clock_gates

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Inner stages guide the equivalence check. The high effort saves about 18,000 um2 of
# cells over the medium one on release 1.0's RTL, which the look-ahead needs in the fixed die.
synthesize -effort high -stages $out_dir/stages
report_results

write_netlist -flat -paths $out_dir/jxbar.v
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# Logic cells per unit, buffers and ties aside, read back from the flat netlist
set counts [dict create]
set netlist [open $out_dir/jxbar.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sg13g2_\S+)\s+\\?(\S+)} $line -> ref name]} continue
    if {[string match sg13g2_buf_* $ref] || [string match sg13g2_tie* $ref]} continue
    set unit [lindex [split $name .] 0]
    regsub {_[0-9]+(_[0-9]+)?$} $unit {} unit
    if {![string match u_* $unit]} { set unit top }
    dict incr counts $unit
}
close $netlist
set report [open $out_dir/unit_cells.rpt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-22s %7d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-22s %7d" total $total]
close $report
