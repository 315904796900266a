# GLOBAL ROUTING LAYERS
# Vertical tracks are the short resource here: Metal5 runs horizontally, the banks block Metal2 to Metal4,
# and the channels between them carry the traffic from the south logic to the engine band. Global routing
# overflowed vertically in those channels with Metal2 held at 0.65, so it gets more of Metal2 and Metal4.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
