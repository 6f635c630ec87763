# Utilization of both levels

# Usage: openroad -exit tests/targets/utilization.tcl
# KPM_TILE_ODB, KPM_TILE_SYNTH_ODB and KPM_TOP_ODB name other databases.
set root [file normalize [file join [file dirname [info script]] ../..]]
set results $root/build/flow/results/asap7
set tile_odb [expr {[info exists ::env(KPM_TILE_ODB)] ? $::env(KPM_TILE_ODB) : "$results/kpm_tile/eco/6_final.odb"}]
set synth_odb [expr {[info exists ::env(KPM_TILE_SYNTH_ODB)] ? $::env(KPM_TILE_SYNTH_ODB) : "$results/kpm_tile/base/1_synth.odb"}]
set top_odb [expr {[info exists ::env(KPM_TOP_ODB)] ? $::env(KPM_TOP_ODB) : "$results/kpm_top/eco/6_final.odb"}]
set failures 0

proc fail {text} {
  puts "utilization: FAIL, $text"
  exit 1
}

foreach path [list $tile_odb $synth_odb $top_odb] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

proc area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Return the standard cells of a block, as counted by the flow's reports
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isBlock] && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Sum the synthesized tile, each flop as the scan flop that replaces it
set db [odb::dbDatabase_create]
odb::read_db $db $synth_odb
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set synth_area [expr {$synth_area + [area $master $dbu]}]
}
odb::dbDatabase_destroy $db

# Hold the tile's rows to its starting utilization
# The outline was derived from the first synthesis at 62%, so the final
# rows must give the same figure from the same synthesis.
set db [odb::dbDatabase_create]
odb::read_db $db $tile_odb
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [logic_cells $block] {
  set cell_area [expr {$cell_area + [area [$inst getMaster] $dbu]}]
}
if {$core_area <= 0 || $row_area <= 0} {
  fail "kpm_tile has no core rows in $tile_odb"
}
set start [expr {100.0 * $synth_area / $row_area}]
set verdict [expr {abs($start - 62.0) <= 0.5 ? "ok  " : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "utilization: %s  kpm_tile starting %.2f%% (synthesis %.1f um2 with scan flops, rows %.1f um2, core %.1f um2), target 62 within 0.5" \
  $verdict $start $synth_area $row_area $core_area]
puts [format "utilization: note  kpm_tile final %.1f%% (cells %.1f um2, rows %.1f um2), no target" \
  [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
odb::dbDatabase_destroy $db

# Sort the top's rows and cells by where they stand
# The spine lies between the two tile rows, a band gap between a tile row
# and its memory band, and the pin-side rows beside the memories.
set db [odb::dbDatabase_create]
odb::read_db $db $top_odb
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [$die yCenter]
set bounds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "kpm_tile"} {
    set kind tile
  } elseif {$master eq "fakeram7_256x256"} {
    set kind memory
  } else {
    continue
  }
  set side [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}]
  foreach {edge value} [list low [$box yMin] high [$box yMax]] {
    set key $side.$kind.$edge
    set op [expr {$edge eq "low" ? "min" : "max"}]
    dict set bounds $key [expr {[dict exists $bounds $key] ? [tcl::mathfunc::$op [dict get $bounds $key] $value] : $value}]
  }
}
foreach key {south.tile.low south.tile.high north.tile.low north.tile.high south.memory.high north.memory.low} {
  if {![dict exists $bounds $key]} {
    fail "kpm_top in $top_odb lacks its tiles or memories ($key)"
  }
}
proc region {y} {
  upvar #0 bounds bounds
  if {$y > [dict get $bounds south.tile.high] && $y < [dict get $bounds north.tile.low]} {
    return spine
  } elseif {$y >= [dict get $bounds south.memory.high] && $y <= [dict get $bounds south.tile.low] ||
      $y >= [dict get $bounds north.tile.high] && $y <= [dict get $bounds north.memory.low]} {
    return "band gaps"
  } elseif {$y < [dict get $bounds south.memory.high] || $y > [dict get $bounds north.memory.low]} {
    return "memory sides"
  }
  return "tile rows"
}
set regions {spine "memory sides" "band gaps" "tile rows"}
set rows [dict create]
set cells [dict create]
foreach name $regions {
  dict set rows $name 0.0
  dict set cells $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [region [$box yCenter]]
  dict set rows $name [expr {[dict get $rows $name] + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [logic_cells $block] {
  set box [$inst getBBox]
  set name [region [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cells $name [expr {[dict get $cells $name] + [area [$inst getMaster] $dbu]}]
}

# Report the top, which has no utilization target
set total_rows 0.0
set total_cells 0.0
foreach name $regions {
  set row_area [dict get $rows $name]
  set cell_area [dict get $cells $name]
  set total_rows [expr {$total_rows + $row_area}]
  set total_cells [expr {$total_cells + $cell_area}]
  set figure [expr {$row_area > 0 ? [format "%.1f%%" [expr {100.0 * $cell_area / $row_area}]] : "no rows"}]
  puts [format "utilization: note  kpm_top %-12s %s (cells %.1f um2, rows %.1f um2)" $name $figure $cell_area $row_area]
}
if {$total_rows <= 0} {
  fail "kpm_top has no rows in $top_odb"
}
puts [format "utilization: note  kpm_top all rows %.1f%% (cells %.1f um2, rows %.1f um2), no target in the specification" \
  [expr {100.0 * $total_cells / $total_rows}] $total_cells $total_rows]
if {[dict get $cells "tile rows"] > 0} {
  puts "utilization: FAIL  kpm_top has cells in its tile rows"
  incr failures
}

if {$failures} {
  puts "utilization: FAIL, $failures failures"
  exit 1
}
puts "utilization: PASS"
