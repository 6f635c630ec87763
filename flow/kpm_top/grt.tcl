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

# Keep the top's M6 off the tiles' pin strips
# The tile's M6 obstruction ends below its last supply stripe, 0.96 um
# inside the pin edge, so the strip over its M5 pins was open on M6. Run k
# reached most tile pins from M7 through that strip, jogging on M6 between
# the memory buses, and its 81 routing markers lay there, at u_tile1 and
# u_tile5, where two memories' buses cross each tile. With the strip and
# KPM_PIN_STRIP_OUT um beyond the edge obstructed on M6, each pin is
# reached on M5 from the spine, and no M6 jog or V6 cut of the top lies
# between the buses over the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[$block getTech] findLayer M6]
set strip_in [expr {round($::env(KPM_PIN_STRIP_IN) * $dbu)}]
set strip_out [expr {round($::env(KPM_PIN_STRIP_OUT) * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kpm_tile"} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set bottom [expr {[$box yMax] - $strip_in}]
      set top [expr {[$box yMax] + $strip_out}]
    }
    MX {
      set bottom [expr {[$box yMin] - $strip_out}]
      set top [expr {[$box yMin] + $strip_in}]
    }
    default {
      error "Global route: [$inst getName] has orientation [$inst getOrient]"
    }
  }
  odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] $top
  incr strips
}
if {$strips != 8} {
  error "Global route: $strips tile pin strips, expected 8"
}
puts "Global route: M6 obstructed over $strips tile pin strips"
