# Tile outline

# Sum the cell area, each flop counted as the scan flop that replaces it
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Solve for the die height at the target utilization
# The margins are whole sites and M5 tracks across, and whole rows up and
# down, so that the pins and rows of every copy land on the top's grids.
set utilization $::env(KPM_UTILIZATION)
set aspect $::env(KPM_ASPECT)
set margin_x 0.864
set margin_y 1.08
set core_needed [expr {$cell_area / $utilization}]
set b [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_needed}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap to two rows in height and eight sites in width
set height [expr {round($height / 0.54) * 0.54}]
set width [expr {round($aspect * $height / 0.432) * 0.432}]
set core_area [expr {($width - 2.0 * $margin_x) * ($height - 2.0 * $margin_y)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile cell area with scan flops %.1f um2" $cell_area]
puts [format "Tile outline %.3f x %.3f um, core utilization %.1f%%" $width $height \
  [expr {100.0 * $cell_area / $core_area}]]
