# jxbar scan shift mode

# Clocks
# The tester drives both clock pins at 25 MHz with coincident edges.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_transition 1.0 [current_design]

# Mode
# scan_en is high for the whole shift: every flop takes its scan input, the clock gates
# pass the clock and the reset synchronizers hold their outputs inactive.
set_case_analysis 1 [get_ports scan_en]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]

# Scan chains, south
# The tester's budget is a quarter of the shift period. The highest chain holds
# axi_aclk flops and the others clk flops, however wide the scan ports are.
set scan_in_core {}
set scan_in_axi {}
set scan_out_core {}
set scan_out_axi {}
set scan_chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < $scan_chains - 1} {
        lappend scan_in_core [get_ports "scan_in\[$chain\]"]
        lappend scan_out_core [get_ports "scan_out\[$chain\]"]
    } else {
        lappend scan_in_axi [get_ports "scan_in\[$chain\]"]
        lappend scan_out_axi [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core -max 10.0 $scan_in_core
set_input_delay {*}$core -min 0.0 $scan_in_core
set_input_delay {*}$axi -max 10.0 $scan_in_axi
set_input_delay {*}$axi -min 0.0 $scan_in_axi
set_output_delay {*}$core -max 10.0 $scan_out_core
set_output_delay {*}$core -min 0.0 $scan_out_core
set_output_delay {*}$axi -max 10.0 $scan_out_axi
set_output_delay {*}$axi -min 0.0 $scan_out_axi

# Functional ports
# The tester holds or samples them with the same quarter-period budget while shifting.
set core_in [get_ports {ig?_valid ig?_first ig?_data[*] eg?_ready ptp_time[*]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {ig?_credit_* eg?_valid eg?_first eg?_last eg?_abort eg?_express eg?_data[*]}]
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set axi_in [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay {*}$axi -max 10.0 $axi_in
set_input_delay {*}$axi -min 0.0 $axi_in
set axi_out [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$axi -max 10.0 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

# Resets
# rst_n and axi_aresetn are asynchronous inputs that reach only the clear pins of their own
# two-stage synchronizer, whose outputs scan_en holds inactive here. The raw path keeps the
# functional bound of one core period from the pin, clock latency left out.
set resets [get_ports {rst_n axi_aresetn}]
set_max_delay 7.142 -ignore_clock_latency -from $resets
# Release is retimed by the synchronizer, so a hold check on the raw reset means nothing.
set_false_path -hold -from $resets
