# Macro placement

# Tiles 0 to 3 stand west to east below the spine, 4 to 7 above it,
# mirrored so that every pin edge faces the spine. The memories stand in
# nine evenly spaced columns in a band along the south and north die
# edges, each with its pin side (west, or east where mirrored below) clear
# for KPM_PIN_CLEARANCE. Lane
# memory u_kvT takes an odd column, over its own tile, and the state, query
# and weight memories the even columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set margin $::env(KPM_MARGIN)
set channel $::env(KPM_CHANNEL)
set band_gap $::env(KPM_BAND_GAP)
set clearance $::env(KPM_PIN_CLEARANCE)

# Find the tiles and memories by name
set tiles [dict create]
set rams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "kpm_tile" && [regexp {u_tile([0-7])$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "fakeram7_256x256" && [regexp {u_(kv|ds|qm|wm)([0-7])/} [$inst getName] -> kind index]} {
    dict set rams $kind$index $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $rams] != 18} {
  error "Macro placement: found [dict size $tiles] tiles and [dict size $rams] memories"
}
set tile_master [[dict get $tiles 0] getMaster]
set ram_master [[dict get $rams kv0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# Snap a coordinate to the M5 pitch, so that the tile pins land on tracks
proc snap {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

# Place the tiles
set south_row [expr {$margin + $ram_height + $band_gap}]
set north_row [expr {$height - $margin - $ram_height - $band_gap - $tile_height}]
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set x [snap [expr {$margin + $column * ($tile_width + $channel)}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [snap $south_row]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [snap $north_row]] -orientation MX
  }
}

# Place the memories
set pitch [expr {($width - 2.0 * $margin) / 9.0}]
if {$pitch - $ram_width < $clearance} {
  error "Macro placement: memory columns of $pitch um leave less than $clearance um on the pin side"
}
set columns {
  south {ds0 kv0 qm0 kv1 wm0 kv2 qm1 kv3 ds1}
  north {ds2 kv4 qm2 kv5 wm1 kv6 qm3 kv7 ds3}
}
# The memories named in KPM_EAST_PIN_MEMORIES are mirrored, so that their
# pins face east. A lane memory's bus crosses its tile's pin edge beside
# the memory's pin side, and 152 of the tile's 261 pins stand at 0.144 um
# from x 56 to 80 um of the tile, where u_kv1's and u_kv5's west pin sides
# (tile x 74.8 um) would bring their buses over them: run k's 81 routing
# markers all lay there. Mirrored, their pins stand at tile x 108.2 um.
set east_pins {}
if {[info exists ::env(KPM_EAST_PIN_MEMORIES)]} {
  set east_pins $::env(KPM_EAST_PIN_MEMORIES)
}
foreach name $east_pins {
  if {![dict exists $rams $name]} {
    error "Macro placement: no memory $name in KPM_EAST_PIN_MEMORIES"
  }
}
dict for {band names} $columns {
  set y [expr {$band eq "south" ? $margin : $height - $margin - $ram_height}]
  for {set column 0} {$column < 9} {incr column} {
    set name [lindex $names $column]
    set inst [dict get $rams $name]
    if {[lsearch -exact $east_pins $name] >= 0} {
      set orientation [expr {$band eq "south" ? "MY" : "R180"}]
    } else {
      set orientation [expr {$band eq "south" ? "R0" : "MX"}]
    }
    set x [snap [expr {$margin + ($column + 1) * $pitch - $ram_width}]]
    place_macro -macro_name [$inst getName] -location [list $x [snap $y]] -orientation $orientation
  }
}

# Check that each memory's pins face the side intended
# The neighbours stand a column pitch apart, so a pin side faces another
# memory's back or pin side at the clearance checked above, or the die
# edge.
dict for {name inst} $rams {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set east [expr {[$pin_box xMin] + [$pin_box xMax] > [$box xMin] + [$box xMax]}]
  set want_east [expr {[lsearch -exact $east_pins $name] >= 0}]
  if {$east != $want_east} {
    error "Macro placement: u_$name has its pins on the [expr {$east ? "east" : "west"}] side"
  }
}

# Check that each lane memory lies over its own tile
for {set index 0} {$index < 8} {incr index} {
  set ram_box [[dict get $rams kv$index] getBBox]
  set tile_box [[dict get $tiles $index] getBBox]
  if {[$ram_box xMin] < [$tile_box xMin] || [$ram_box xMax] > [$tile_box xMax]} {
    error "Macro placement: u_kv$index is not over u_tile$index"
  }
}

# Obstruct M6 over each tile as the tile's hand-off view does
# The flow reads the tile's view without its M6 obstruction
# (kpm_tile.route.lef, see flow/scripts/write_views.tcl), so that the
# global router leaves M7 whole over the tiles. The same rectangles, read
# from the hand-off view KPM_TILE_LEF, become routing obstructions here.
proc kpm_tile_obstructions {lef layer} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs [string range $text [string first "\n  OBS" $text] end]
  set start [string first "\n    LAYER $layer ;" $obs]
  if {$start < 0} {
    error "Macro placement: no $layer obstruction in $lef"
  }
  set end [string first "\n    LAYER" $obs [expr {$start + 1}]]
  if {$end < 0} {
    set end [string first "\n  END" $obs]
  }
  set rects {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;} \
    [string range $obs $start $end]] {
    lappend rects [list $x0 $y0 $x1 $y1]
  }
  return $rects
}
set tile_layer [[[ord::get_db] getTech] findLayer M6]
set tile_rects [kpm_tile_obstructions $::env(KPM_TILE_LEF) M6]
set obstructions 0
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  foreach rect $tile_rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {[$box xMin] + round($x0 * $dbu)}]
    set x1 [expr {[$box xMin] + round($x1 * $dbu)}]
    if {$mirrored} {
      set bottom [expr {[$box yMax] - round($y1 * $dbu)}]
      set top [expr {[$box yMax] - round($y0 * $dbu)}]
    } else {
      set bottom [expr {[$box yMin] + round($y0 * $dbu)}]
      set top [expr {[$box yMin] + round($y1 * $dbu)}]
    }
    odb::dbObstruction_create $block $tile_layer $x0 $bottom $x1 $top
    incr obstructions
  }
}
puts "Macro placement: $obstructions M6 obstructions over the tiles, [llength $tile_rects] a tile"

# Keep rows in the spine and at the memories
# Each memory band keeps its rows: those in the pin clearance beside each
# memory and those in the band gap between the memories and the tiles.
# There a memory's clock buffer, its hold buffers and its address and data
# registers can stand within a few um of its pins. The tile rows, with
# their channels and edges, take no cells and no rails. The tapcell step
# cuts the rows under the memories.
set spine_bottom [expr {int(round(($south_row + $tile_height) * $dbu))}]
set spine_top [expr {int(round($north_row * $dbu))}]
set south_top [expr {int(round(($margin + $ram_height + $band_gap) * $dbu))}]
set north_bottom [expr {int(round(($height - $margin - $ram_height - $band_gap) * $dbu))}]
set south_bottom [expr {int(round($margin * $dbu))}]
set north_top [expr {int(round(($height - $margin) * $dbu))}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  set in_south [expr {[$box yMin] >= $south_bottom && [$box yMax] <= $south_top}]
  set in_north [expr {[$box yMin] >= $north_bottom && [$box yMax] <= $north_top}]
  if {!($in_spine || $in_south || $in_north)} {
    odb::dbRow_destroy $row
    incr removed
  }
}

dict for {name inst} $rams {
  $inst setPlacementStatus FIRM
}
dict for {index inst} $tiles {
  $inst setPlacementStatus FIRM
}

puts [format "Macro placement: 8 tiles, 18 memories, %d rows removed, spine from %.1f to %.1f um, memory rows up to %.1f and from %.1f um" \
  $removed [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}] \
  [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}]]
