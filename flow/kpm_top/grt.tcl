# Global routing adjustments

# Leave M7 underated
# Over a tile only M7 is free, and every memory bus crosses a tile row on
# it. M7 has no cell pins to reach, so the stock 25% reserve for pin
# access is not needed. With it the tile rows overflowed; with 10% (run e)
# about 10,900 gcell edges still overflowed over the middle tiles after 18
# extra iterations, about 80 nets too many at the middle memories' pins.
# M2 to M6 keep 15% for pin access. With the stock 25%, run h still had
# 62 units of overflow after 30 extra iterations, all at the mouths of the
# channels beside the weight memories' pins; with 15% the same tree
# routed without overflow at the 21st.
set_global_routing_layer_adjustment M2-M6 0.15
set_global_routing_layer_adjustment M7 0.0

# Keep M7 open over the tiles
# The global router closes the top routing layer over a block whose view
# obstructs the layer below it, as the tile's view does on M6. With M8 in
# the router's layer range at no capacity, M7 is no longer the top layer
# and stays open there, while no guide can use M8.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
