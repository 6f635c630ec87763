# Faulty top floorplan

# Usage: KPM_CHECK_ODB=FLOORPLAN openroad -exit tests/cases/bad_top_floorplan.tcl
# Writes a copy of the top's floorplan with the rows beside u_qm2's clock
# pin removed, one cell row laid across the south tile row and u_kv1 turned
# back so that its pins face west.
# scripts/check_floorplan.tcl (KPM_CHECK_SCAN=0) must fail on it.
set root [file normalize [file join [file dirname [info script]] ../..]]
read_db $::env(KPM_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the rows on u_qm2's pin side
set memory [$block findInst u_qm2/u_macro]
set box [$memory getBBox]
set removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMax] <= [$box xMin] && [$row_box xMax] >= [$box xMin] - 3 * $dbu &&
      [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
    odb::dbRow_destroy $row
    incr removed
  }
}

# Lay a row across the south tile row
set tile [[$block findInst u_tile0] getBBox]
set site [[lindex [$block getRows] 0] getSite]
set y [expr {[$tile yMin] + 10 * $dbu}]
odb::dbRow_create $block extra_row $site [$tile xMin] $y R0 HORIZONTAL 100 [$site getWidth]

# Turn u_kv1 back to face west
set lane_memory [$block findInst u_kv1/u_macro]
set west [[$lane_memory getBBox] xMin]
$lane_memory setPlacementStatus PLACED
$lane_memory setOrient R0
lassign [$lane_memory getLocation] x y
$lane_memory setLocation [expr {$x + $west - [[$lane_memory getBBox] xMin]}] $y
$lane_memory setPlacementStatus FIRM

file mkdir $root/build/cases
write_db $root/build/cases/bad_top_floorplan.odb
puts "Wrote build/cases/bad_top_floorplan.odb: $removed rows removed beside u_qm2, one row in the tile row, u_kv1 facing west"
