# jxbar functional mode

# Clocks
create_clock -name clk -period 7.142 [get_ports clk]

# axi_aclk is divided from the source of clk outside the block and enters on its own
# pin with rising edges on every other clk edge, so both clocks are timed as one
# synchronous pair (no clock groups).
create_clock -name axi_aclk -period 14.284 -waveform {0 7.142} [get_ports axi_aclk]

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
if {![info exists ::env(JXBAR_SCAN_FREE)]} {
    # scan_en is held low in functional mode. The flow exports JXBAR_SCAN_FREE to leave it
    # free, so that placement and repair see the shift paths (hold at the fast corner) too.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en only changes while the tester runs both clocks at the 40 ns shift period, so
    # its paths (to every SCE and, through the reset synchronizers, every reset pin) get
    # whole periods of their own clock within 40 ns in the flow, and hold at the launch edge.
    set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks axi_aclk]
    set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks axi_aclk]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]

# Ingress cells in, west
set ingress_in [get_ports {ig?_valid ig?_first ig?_data[*]}]
set_input_delay {*}$core -max 2.9 $ingress_in
set_input_delay {*}$core -min 0.0 $ingress_in

# Credits out, west
set credits [get_ports {ig?_credit_valid[*] ig?_credit_class[*] ig?_credit_init}]
set_output_delay {*}$core -max 3.2 $credits
set_output_delay {*}$core -min 0.0 $credits

# Egress words out, east
set egress_out [get_ports {eg?_valid eg?_first eg?_last eg?_abort eg?_express eg?_data[*]}]
set_output_delay {*}$core -max 2.9 $egress_out
set_output_delay {*}$core -min 0.0 $egress_out

# Egress ready in, east
set egress_ready [get_ports {eg?_ready}]
set_input_delay {*}$core -max 3.2 $egress_ready
set_input_delay {*}$core -min 0.0 $egress_ready

# PTP time, south
set ptp [get_ports {ptp_time[*]}]
set_input_delay {*}$core -max 3.9 $ptp
set_input_delay {*}$core -min 0.0 $ptp

# AXI4-Lite, south, on axi_aclk
set axi_in [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay {*}$axi -max 7.1 $axi_in
set_input_delay {*}$axi -min 0.0 $axi_in
set axi_out [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$axi -max 7.1 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

# Scan, south
# The tester's budget is a quarter of each chain's clock period. The highest chain
# holds axi_aclk flops and the others clk flops, however wide the scan ports are.
set scan_in_core [get_ports scan_en]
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
set_input_delay {*}$core -max 1.79 $scan_in_core
set_input_delay {*}$core -min 0.0 $scan_in_core
set_input_delay {*}$axi -max 3.57 $scan_in_axi
set_input_delay {*}$axi -min 0.0 $scan_in_axi
set_output_delay {*}$core -max 1.79 $scan_out_core
set_output_delay {*}$core -min 0.0 $scan_out_core
set_output_delay {*}$axi -max 3.57 $scan_out_axi
set_output_delay {*}$axi -min 0.0 $scan_out_axi

# Resets
# rst_n and axi_aresetn are asynchronous inputs that reach only the clear pins of their own
# two-stage synchronizer. Assertion needs no relation to the clock, so the raw path is
# bounded to one core period from the pin (clock latency left out) and has no hold check.
set resets [get_ports {rst_n axi_aresetn}]
set_max_delay 7.142 -ignore_clock_latency -from $resets
# Release is retimed by the synchronizer, so a hold check on the raw reset means nothing.
set_false_path -hold -from $resets
