# xtc_top global routing layers

# Over the tiles only M6 and M7 are free, and the stock 25% derating left
# 10,000 gcells short there after five rounds, with 15% of the resources in
# use. M6 and M7 keep their full capacity, and the lower layers lose 15%.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
