# Tile view restored before detailed routing

# The flow reads the tile's view without its M6 obstruction
# (kpm_tile.route.lef) so that the global router leaves M7 whole over the
# tiles, and puts the rectangles over each tile as routing obstructions
# (flow/kpm_top/macros.tcl). Sign-off compares the tile in the layout with
# its hand-off view, and run k failed on that difference. With the guides
# written, the rectangles go back into the tile's own view and the
# floorplan's copies over the tiles are removed, so that the detailed
# router sees the same shapes and the layout holds the hand-off view.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$db getTech] findLayer M6]
set master [$db findMaster kpm_tile]
if {$master eq "NULL"} {
  error "Tile view: no kpm_tile master"
}

# Read the M6 rectangles of the hand-off view
set channel [open $::env(KPM_TILE_LEF)]
set text [read $channel]
close $channel
set obs [string range $text [string first "\n  OBS" $text] end]
set start [string first "\n    LAYER M6 ;" $obs]
if {$start < 0} {
  error "Tile view: no M6 obstruction in $::env(KPM_TILE_LEF)"
}
set end [string first "\n    LAYER" $obs [expr {$start + 1}]]
if {$end < 0} {
  set end [string first "\n  END" $obs]
}
set rects [regexp -all -inline {RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;} \
  [string range $obs $start $end]]

# Give the tile master its M6 obstruction
set present 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    incr present
  }
}
if {$present > 0} {
  error "Tile view: kpm_tile already has $present M6 obstructions"
}
set added 0
foreach {- x0 y0 x1 y1} $rects {
  odb::dbBox_create $master $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  incr added
}

# Remove the floorplan's M6 obstructions over the tiles
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend tile_boxes [$inst getBBox]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  foreach tile $tile_boxes {
    if {[$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax] && \
        [$box yMin] >= [$tile yMin] && [$box yMax] <= [$tile yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != $added * [llength $tile_boxes]} {
  error "Tile view: removed $removed floorplan obstructions, expected $added for each of [llength $tile_boxes] tiles"
}
puts "Tile view: $added M6 obstructions back in kpm_tile, $removed floorplan copies removed"
