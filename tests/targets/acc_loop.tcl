# Accumulate loop at the slow corner

# Times the routed tile with its extracted parasitics in the functional
# mode and judges the loop from each lane's accumulator back to itself.
set netlist $::env(KPM_TILE_NETLIST)
set spef $::env(KPM_TILE_SPEF)
set sdc $::env(KPM_TILE_SDC)
set pattern $::env(KPM_ACC_PATTERN)
set lanes_expected $::env(KPM_LANES)
set work $::env(KPM_WORK)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

proc fail {text} {
  puts "acc loop: FAIL, $text"
  exit 1
}

foreach path [list $netlist $spef $sdc] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Read the slow corner's cell libraries
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}

# Read the routed tile
read_verilog $netlist
link_design kpm_tile
read_spef $spef

# Read the constraints, then again with the tree built
# The port budgets count from the mean clock arrival, which needs the
# clock propagated first.
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]

# Group the accumulators by lane
set lanes [dict create]
foreach cell [get_cells -quiet $pattern] {
  set name [get_full_name $cell]
  dict lappend lanes [string range $name 0 [expr {[string last / $name] - 1}]] $cell
}
puts "acc loop: [dict size $lanes] lanes of accumulators match $pattern, period $period ps"
if {[dict size $lanes] != $lanes_expected} {
  fail "found [dict size $lanes] lanes, expected $lanes_expected"
}

# Time each lane's loop
# Every accumulator's data pin must end a timed single-cycle setup check
# from its own lane. A false path would drop endpoints, a multicycle path
# would move the capture edge, and a max delay would show as a path delay.
set failures 0
set worst 1e9
set worst_lane ""
set slacks {}
foreach lane [lsort -dictionary [dict keys $lanes]] {
  set registers [dict get $lanes $lane]
  set data_pins [get_pins [lmap register $registers {string cat [get_full_name $register] /D}]]
  set options [list -from $registers -to $data_pins -path_delay max \
    -group_path_count [expr {4 * [llength $registers]}] -endpoint_path_count 1]
  set paths [find_timing_paths {*}$options -sort_by_slack]
  set endpoints [llength [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]]
  if {$endpoints == 0} {
    puts "acc loop: FAIL  $lane: no timed path"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set excepted [llength [lsearch -all [lmap path $paths {expr {[$path is_path_delay] || [$path check_role] ne "setup"}}] 1]]

  # Read the launch and capture edges of every path
  set report_file $work/acc_loop_lane.rpt
  report_checks {*}$options -format full_clock_expanded > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set reported [regexp -all {Startpoint:} $text]
  set edges [regexp -all -inline {(-?[0-9.]+)\s+clock core_clk \((?:rise|fall) edge\)} $text]
  set captures {}
  foreach {launch_match launch capture_match capture} $edges {
    lappend captures [format %.1f [expr {$capture - $launch}]]
  }
  set captures [lsort -unique $captures]
  set capture [join $captures /]
  lappend slacks [format %.1f $slack]
  set problems {}
  if {$endpoints != [llength $registers]} {
    lappend problems "$endpoints of [llength $registers] accumulators timed"
  }
  if {$excepted} {
    lappend problems "$excepted paths under a path delay or not a setup check"
  }
  if {[llength $edges] != 4 * $reported || [llength $captures] != 1 || abs($capture - $period) > 0.01} {
    lappend problems "capture edges $capture ps after launch"
  }
  if {$slack < 0} {
    lappend problems "setup missed"
  }
  set verdict [expr {[llength $problems] == 0 ? "ok  " : "FAIL"}]
  puts [format "acc loop: %s  %-20s worst slack %7.1f ps, %d accumulators, capture %s ps%s" $verdict $lane \
    $slack $endpoints $capture [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
  if {[llength $problems]} {
    incr failures
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_lane $lane
  }
}

# Judge the tile
puts [format "acc loop: worst slack %.1f ps in %s over %d lanes" $worst $worst_lane [dict size $lanes]]
puts "acc loop: slack by lane $slacks"
if {$failures} {
  puts "acc loop: FAIL, $failures of [dict size $lanes] lanes"
  exit 1
}
puts "acc loop: PASS"
