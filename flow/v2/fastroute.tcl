# Global route layers of the compact outline

# Reserve 25% of the lower layers for pin access and 15% of the upper ones
# The upper layers hold no pins, and over the merge block M6 is the only horizontal layer, which the flat 25%
# of 1.0 overflowed there (Compact outline trials, trial 4).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
