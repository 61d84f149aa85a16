# ROUTING LAYERS
# Signals stay below M7, which the H-tree's trunk and legs, the spine's leaf clocks and the straps keep. With
# signals on M7 the global router took each leg up to 20 um off its column, round the spine's long nets.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_SIGNAL_LAYER)
