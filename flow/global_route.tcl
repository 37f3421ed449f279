# Routing capacity by layer
# Crowding Metal2, where every cell pin is reached, slows detailed routing most on this
# kit, so global routing keeps part of it free. Starting from 0.65 on Metal2, 0.5 on Metal3
# and 0.15 above, the routes along the spine's edges (vertical) and into the SRAM channel
# mouths (horizontal) overflowed, and these values brought the overflow down to a few
# dozen tracks at the two tightest spots.
# After the channel corners were relieved (run g29), one track stayed over on Metal2 in
# the dense logic of an output scheduler. Metal2 keeps 40% rather than 45% for pin access,
# and detailed routing still finished without a violation.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
