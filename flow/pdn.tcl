# Power grid: rails on Metal1, block straps on TopMetal1, and Metal5 over the SRAMs.
# Signals route up to Metal5; TopMetal2 is left to the chip.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. Each strap drops a via stack onto every
# Metal1 rail that it crosses, and the stacks close vertical tracks from Metal2 to Metal5.
# Release 1.0 had straps of 4 um every 50.4 um, with 0.045% static IR drop. With the
# look-ahead's logic, global routing overflowed beside the gate list SRAMs, and straps of
# 2 um every 100.8 um for each net gave back about 4% of the routing resources (run g35).
# A VDD strap must cross each gate list SRAM over the 73 um of its width that holds its
# VDDARRAY! pins, which no offset allows at a pitch of 201.6 um. Starting with VDD at an
# offset of 48 um puts one over each of them at this pitch.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -pitch 100.8 -offset 48.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Crosspoint SRAMs
# Their supply pins run north-south on Metal4 over the full height. Metal5 straps cross
# them and meet the TopMetal1 straps above. The straps are kept sparse, since Metal5 over
# the spine carries the signals that cross it east-west.
define_pdn_grid -name crosspoint_rams -macro -cells {RM_IHPSG13_2P_.*} -halo 2 \
    -grid_over_boundary
add_pdn_stripe -grid crosspoint_rams -layer Metal5 -width 2.4 -pitch 33.6 -offset 10.0
add_pdn_connect -grid crosspoint_rams -layers {Metal4 Metal5}
add_pdn_connect -grid crosspoint_rams -layers {Metal5 TopMetal1}

# Gate list SRAMs
# Turned by 90 degrees, their Metal4 supply pins run east-west, parallel to Metal5. The
# core's TopMetal1 straps cross them instead and drop stacked vias through Metal5. Straps
# of their own over these SRAMs would be islands: nothing crosses them.
define_pdn_grid -name gate_rams -macro -cells {RM_IHPSG13_1P_.*} -halo 2 \
    -grid_over_boundary
add_pdn_connect -grid gate_rams -layers {Metal4 TopMetal1}
