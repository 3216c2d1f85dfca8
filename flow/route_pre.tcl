# Global route capacity by layer
# The west-to-east buses load the horizontal layers most, M4 and M6 at about
# half their tracks after placement, so these keep more of their capacity.
# M2 is held back for the detailed router's pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Signals on M2 to M7, clocks from M4; M8 and M9 carry only the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
