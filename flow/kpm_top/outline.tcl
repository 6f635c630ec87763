# Top outline

# The width is four tiles, three channels and two edge margins, and the
# height follows from the aspect ratio. What is left between the memory
# bands and the tile rows is the spine.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [$db findMaster kpm_tile]
set ram [$db findMaster fakeram7_256x256]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set channel $::env(KPM_CHANNEL)
set margin $::env(KPM_MARGIN)
set band_gap $::env(KPM_BAND_GAP)

# Size the die on the site and row grids
set width [expr {2.0 * $margin + 4.0 * $tile_width + 3.0 * $channel}]
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {round($width / $::env(KPM_ASPECT) / 0.54) * 0.54}]
set spine [expr {$height - 2.0 * ($margin + $ram_height + $band_gap + $tile_height)}]
if {$spine < 40.0} {
  error "Top outline: $height um of height leaves a spine of $spine um"
}

# Inset the core by whole sites and rows
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "0.864 1.08 %.3f %.3f" [expr {$width - 0.864}] [expr {$height - 1.08}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Top outline %.3f x %.3f um, spine %.1f um high" $width $height $spine]
