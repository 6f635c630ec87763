# Placement report

# Runs at the end of placement. It writes the figures kept for each run in
# kpm_place.rpt, and the worst paths when setup misses by more than 50 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/[expr {[info exists ::env(KPM_REPORT_NAME)] ? $::env(KPM_REPORT_NAME) : "kpm_place.rpt"}]
set report [open $report_file w]

proc report_line {channel text} {
  puts $text
  puts $channel $text
}

# Return the worst slack of the paths that the arguments select
# A path end lives only until the next search, so its slack is read at once.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Report setup at the slow corner and hold at the fast corner
# A routed database brings its extracted parasitics and a built tree.
if {[info exists ::env(KPM_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(KPM_SPEF)
} else {
  estimate_parasitics -placement
}
set wns [expr {min(0.0, [worst_slack -path_delay max -scenes slow])}]
set worst_hold [worst_slack -path_delay min -scenes fast]
set tns 0.0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set tns [expr {$tns + [get_property $path slack]}]
}
report_line $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" $wns $tns]
report_line $report [format "worst hold slack %.1f ps (fast, before hold repair)" $worst_hold]

# Report the accumulate loop, at the tile only
if {[info exists ::env(KPM_ACC_PATTERN)]} {
  # Find the accumulators of every lane
  # A lane is the instance path in front of its accumulator registers.
  set lanes [dict create]
  foreach cell [get_cells $::env(KPM_ACC_PATTERN)] {
    set name [get_full_name $cell]
    dict lappend lanes [string range $name 0 [expr {[string last / $name] - 1}]] $cell
  }

  # Report the accumulate loop of each lane, acc back to acc
  set loop_worst 1e9
  set loop_lane ""
  set lane_slacks {}
  foreach lane [lsort -dictionary [dict keys $lanes]] {
    set registers [dict get $lanes $lane]
    set slack [worst_slack -from $registers -to $registers -path_delay max -scenes slow]
    if {$slack eq ""} {
      report_line $report "accumulate loop $lane: no path"
      continue
    }
    lappend lane_slacks [format "%.1f" $slack]
    if {$slack < $loop_worst} {
      set loop_worst $slack
      set loop_lane $lane
    }
  }
  set register_count 0
  foreach lane [dict keys $lanes] {
    incr register_count [llength [dict get $lanes $lane]]
  }
  report_line $report [format "accumulate loop worst slack %.1f ps in %s (%d lanes, %d registers)" \
    $loop_worst $loop_lane [dict size $lanes] $register_count]
  report_line $report "accumulate loop slack by lane: $lane_slacks"

  # Report the paths into and out of the accumulators
  set all_registers [concat {*}[dict values $lanes]]
  set into [worst_slack -to $all_registers -path_delay max -scenes slow]
  set out_of [worst_slack -from $all_registers -path_delay max -scenes slow]
  report_line $report [format "paths into acc worst slack %.1f ps, out of acc %.1f ps" $into $out_of]
}

# Count the threshold voltages of the logic cells
set counts [dict create L 0 SL 0 R 0]
set areas [dict create L 0.0 SL 0.0 R 0.0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + $area}]
  set cell_area [expr {$cell_area + $area}]
}
set cell_count [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
report_line $report [format "SLVT share %.1f%% of %d cells (%.1f%% of cell area)" \
  [expr {100.0 * [dict get $counts SL] / $cell_count}] $cell_count \
  [expr {100.0 * [dict get $areas SL] / $cell_area}]]

# Report the area against the rows, which at the top cover the spine only
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
report_line $report [format "cell area %.1f um2, rows %.1f um2, utilization %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Keep the worst paths for reading when setup misses
if {$wns < -50.0} {
  puts $report "\nworst setup paths at the slow corner"
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -format full >> $report_file
} else {
  close $report
}
