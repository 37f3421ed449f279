# Routing capacity by layer
# Crowding Metal2, where every cell pin is reached, slows detailed routing most on this
# kit, so global routing keeps part of it free. Starting from 0.65 on Metal2, 0.5 on Metal3
# and 0.15 above, the routes along the spine's edges (vertical) and into the SRAM channel
# mouths (horizontal) overflowed, and these values brought the overflow down to a few
# dozen tracks at the two tightest spots.
# After the channel corners were relieved (run g29), one track stayed over on Metal2 in
# the dense logic of an output scheduler. Metal2 keeps 40% rather than 45% for pin access,
# and detailed routing still finished without a violation.
# With the look-ahead of release 1.1 (run g35) the cells fill about 56% of the core. The
# margin route then overflowed horizontally at the spine's west channel mouths, which
# Metal3 at 0.20 relieved, and vertically beside the gate list SRAMs' pin sides and the
# spine's east edge, which Metal2 at 0.35 and Metal4 at 0.05 relieved. Detailed routing
# still finished with no violation (run g35).
# A few tracks then stayed over at the gate list SRAMs' south ends, where every route to
# their pins passes between the via stacks of the TopMetal1 straps. Metal2 keeps 25% and
# Metal4 none, which cleared them, and detailed routing still finished clean (run f36).
# With fifteen clk scan chains a track stayed over in the slivers beside those SRAMs'
# pin edges, where a gcell is mostly covered by the SRAM. Metal2 keeps 20%, which cleared
# the route after the repairs and the margin route, and left one track over in the first
# route before the repairs (run f38). Metal2 at 0.15 left that track and five in the
# margin route.
#
# The margin route (flow/margin_route.tcl) sets CAPACITY_MARGIN to 0.95, which cuts the
# capacity left by each adjustment by a further 5%.
set capacity_margin 1.0
if {[info exists ::env(CAPACITY_MARGIN)]} {
    set capacity_margin $::env(CAPACITY_MARGIN)
}
foreach {layer adjustment} {Metal2 0.20 Metal3 0.20 Metal4 0.0 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer [expr {1.0 - $capacity_margin * (1.0 - $adjustment)}]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
