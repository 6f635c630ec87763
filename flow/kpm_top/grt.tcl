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

# Estimate the wires as the routed top extracts them
# The platform's layer values are a correlation on other designs. On the
# routed trial n21, the wires of nets that run at least 50 um on one layer
# extracted at these values (the platform's extraction rules, as the ECO
# extracts; scripts/fit_wire_rc.py on that SPEF and the routed DEF): the
# capacitance is the 75th percentile of those long nets, which read more
# than the fit over all nets (M7: median 0.193, 90th percentile 0.260,
# fit 0.190 fF/um, against the platform's 0.147), and the resistance
# their median. With the platform's values the
# global route read 212 ps of slew where the routed top read 382 ps, and
# setup 78 ps better than the routed top. The repairs of this stage use
# these values.
#                 resistance (kohm/um)     capacitance (fF/um)
set_layer_rc -layer M2 -resistance 0.0323 -capacitance 0.188
set_layer_rc -layer M3 -resistance 0.0336 -capacitance 0.177
set_layer_rc -layer M4 -resistance 0.0200 -capacitance 0.199
set_layer_rc -layer M5 -resistance 0.0205 -capacitance 0.203
set_layer_rc -layer M6 -resistance 0.0135 -capacitance 0.191
set_layer_rc -layer M7 -resistance 0.0141 -capacitance 0.233

