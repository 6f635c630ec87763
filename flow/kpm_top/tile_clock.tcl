# Tile clock buffers

# Give each tile's clock pin a buffer of its own
# The tree builder ends a tile's branch on its clock pin, balanced by the
# tile's insertion delay, and a leaf that also drives registers then
# reaches the pin over a long wire: the first whole run gave the pin about
# 170 ps of slew at SS. The tile's timing model is written for the edge of
# KPM_TILE_CLOCK_BUFFER at the pin (flow/scripts/write_views.tcl), so that
# buffer now stands beside the pin, in the spine rows that face it, on the
# tree's net. It delays the tile by one buffer, and is kept from repair
# with the memory clock buffers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(KPM_TILE_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "Tile clock buffers: no cell $::env(KPM_TILE_CLOCK_BUFFER)"
}
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kpm_tile" || ![regexp {^u_tile([0-7])$} [$inst getName] -> index]} {
    continue
  }
  set clock_pin [$inst findITerm core_clk]
  set root [$clock_pin getNet]
  if {$root eq "NULL"} {
    error "Tile clock buffers: [$inst getName]/core_clk has no net"
  }
  set name tile_clock_$index
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root
  set pin_box [$clock_pin getBBox]
  set tile_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y - [$tile_box yMin] > [$tile_box yMax] - $pin_y} {
    set y [$tile_box yMax]
  } else {
    set y [expr {[$tile_box yMin] - $buffer_height}]
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - $buffer_width) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
if {$buffered != 8} {
  error "Tile clock buffers: $buffered placed, expected 8"
}
puts "Tile clock buffers placed: $buffered"
