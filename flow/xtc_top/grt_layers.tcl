# xtc_top global routing layers

# Over the tiles only M6 and M7 are free, and the stock 25% derating left
# 10,000 gcells short there after five rounds, with 15% of the resources in
# use. M6 and M7 keep their full capacity.
# With 15% off M2 to M5, 82 overflow units stayed after 30 rounds
# (GRT-0116), 67 of them on M4 in the row channels beside the result
# collection, one track over a capacity of 21 to 30 in each short gcell.
# The lower layers now lose 10%, which gives those gcells one or two tracks
# more.
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
