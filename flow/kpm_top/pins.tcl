# Top pins

# Every port sits on M4 along the west edge, in one run centred on the
# spine, from the input stream in the north to the output stream in the
# south, with the clocks and resets between them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [$tech findLayer M4]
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

# Order the ports, north to south
set order {
  s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tready
  fabric_clk fabric_rst_n core_clk core_rst_n
  scan_en test_mode scan_in scan_out
  m_axis_tready m_axis_tlast m_axis_tvalid m_axis_tdata
}
set names {}
foreach base $order {
  foreach bit [lsort -integer -decreasing [dict get $bits $base]] {
    lappend names [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
  }
}

# Take every third M4 track, the run centred on the die
set tracks [[$block findTrackGrid $layer] getGridY]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set center 0
while {[lindex $tracks $center] / double($dbu) < $middle} {
  incr center
}
set first [expr {$center + $slot_tracks * ([llength $names] / 2)}]
set x [expr {[$die xMin] / double($dbu) + $pin_length / 2.0}]
set index 0
foreach name $names {
  set y [expr {[lindex $tracks [expr {$first - $slot_tracks * $index}]] / double($dbu)}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length $pin_width]
  incr index
}

# Check that every port has its pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "Top pins: [$bterm getName] has no place on the west edge"
  }
}
puts "Top pins: [llength $names] pins on the west edge"
