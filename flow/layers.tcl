# Routing layers

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold clock trunks to their layers
# The global router applies the clock range to every clock net that drives no register or gate clock pin, which
# covers the trunk from the clock root to the first gating level.
set_routing_layers -clock $::env(FLU_CLOCK_LAYERS)
