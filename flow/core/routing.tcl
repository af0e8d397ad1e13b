# ROUTING LAYERS
# Signals run on Metal2 to Metal5, with Metal1 for pin access only. Metal2 carries most of the
# pin access and stays two thirds empty in global routing, and Metal3, which takes the long
# level wires under the tiles' edges and along the SRAM channels, stays half empty.
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
