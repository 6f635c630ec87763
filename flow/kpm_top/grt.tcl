# Global routing adjustments

# Derate M7 less than the other layers
# Over a tile only M7 is free, and every memory bus crosses a tile row on
# it. M7 there has no cell pins to reach, so the stock 25% reserve for pin
# access is not needed, and with it the tile rows overflowed.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
