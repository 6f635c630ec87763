# Tile pins

# The pins sit on M5 along the north edge, which faces the spine. Byte k of
# lane_data stands above lane k, and every other pin is packed around the
# middle of the edge, west to east in the order below.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [$tech findLayer M5]
set pin_width 0.024
set pin_length 0.24
set slot_tracks 3

# Group the ports by name, with their bit numbers
set bits [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^([a-z_]+)(\[([0-9]+)\])?$} [$bterm getName] -> base - bit]} {
    dict lappend bits $base [expr {$bit eq "" ? -1 : $bit}]
  }
}

# List the pin slots, every third M5 track
set slots {}
set tracks [[$block findTrackGrid $layer] getGridX]
for {set index 0} {$index < [llength $tracks]} {incr index $slot_tracks} {
  set x [expr {double([lindex $tracks $index]) / $dbu}]
  if {$x > [$die xMin] / double($dbu) + 0.5 && $x < [$die xMax] / double($dbu) - 0.5} {
    lappend slots $x
  }
}
set edge_y [expr {[$die yMax] / double($dbu) - $pin_length / 2.0}]
set used [dict create]

proc place_tile_pin {name x y width length} {
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $length]
}

# Place each lane byte over the middle of its lane column
set lanes [expr {[llength [dict get $bits lane_data]] / 8}]
set core_left [expr {[$core xMin] / double($dbu)}]
set column [expr {([$core xMax] - [$core xMin]) / double($dbu) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set center [expr {$core_left + ($lane + 0.5) * $column}]
  set first 0
  while {[lindex $slots $first] < $center} {
    incr first
  }
  set first [expr {$first - 4}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set slot [expr {$first + $bit}]
    place_tile_pin "lane_data\[[expr {8 * $lane + $bit}]\]" [lindex $slots $slot] \
      $edge_y $pin_width $pin_length
    dict set used $slot 1
  }
}

# Order the other pins, buses from bit 0
# A port that no pattern names goes at the east end of the run.
set middle_order {
  scan_in res_data res_valid red_sum red_idx red_max core_clk rst_n
  ctrl_* bcast_data rmax_data test_mode scan_en scan_out *
}
set middle {}
set placed [dict create lane_data 1]
foreach pattern $middle_order {
  foreach base [lsort [dict keys $bits $pattern]] {
    if {[dict exists $placed $base]} {
      continue
    }
    dict set placed $base 1
    foreach bit [lsort -integer [dict get $bits $base]] {
      lappend middle [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
    }
  }
}

# Find the free slots and take the run of them centred on the edge
set free {}
for {set slot 0} {$slot < [llength $slots]} {incr slot} {
  if {![dict exists $used $slot]} {
    lappend free $slot
  }
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set count [llength $middle]
set best 0
set best_offset 1e9
for {set start 0} {$start + $count <= [llength $free]} {incr start} {
  set run_center [expr {([lindex $slots [lindex $free $start]] + \
    [lindex $slots [lindex $free [expr {$start + $count - 1}]]]) / 2.0}]
  set offset [expr {abs($run_center - $middle_x)}]
  if {$offset < $best_offset} {
    set best $start
    set best_offset $offset
  }
}
for {set index 0} {$index < $count} {incr index} {
  place_tile_pin [lindex $middle $index] [lindex $slots [lindex $free [expr {$best + $index}]]] \
    $edge_y $pin_width $pin_length
}

# Check that every port has its pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "Tile pins: [$bterm getName] has no place on the pin edge"
  }
}
puts "Tile pins: [expr {8 * $lanes}] lane pins over $lanes columns,\
  $count pins around the middle"
