# Input ports that lost their buffer
# Timing-driven global placement can take out the buffer that buffer_ports put behind an
# input (eg3_ready drove two gates directly in run f56, and sign-off's port_buffers check
# failed). Every input other than a clock that drives anything but a single buffer or
# inverter gets a buffer again; detailed placement then legalizes it.
set block [ord::get_db_block]
set clock_ports {clk axi_aclk}
set rebuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
    }
    set name [string map {\[ \\[ \] \\]} [$net getName]]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets $name] -buffer_name port_buffer
    lappend rebuffered [$bterm getName]
}
puts "port buffers: [llength $rebuffered] inputs buffered again: $rebuffered"

# The repairs after the clock tree restructured eg3_ready's gates round its buffer and took
# it out again (run f57), so every input's own buffer or inverter is kept as it is
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
}
puts "port buffers: $kept kept from repair"

# Supplies of the new buffers
global_connect
