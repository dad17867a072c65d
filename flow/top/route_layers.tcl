# Global route layers

# Give M6 and M7 most of their tracks
# Over the counter macros M6 is the only horizontal layer, and the stock quarter held back there overflowed.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
