# Flat timing across the hierarchy

# Times the routed top with every tile copy read as its own routed netlist
# and extracted parasitics, in one mode at one corner.
set mode $::env(KPM_MODE)
set corner $::env(KPM_CORNER)
set report_dir $::env(KPM_REPORT_DIR)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
puts "flat timing: mode $mode, corner $corner"

# Stop on any missing input
proc need {path} {
  if {![file exists $path]} {
    puts "flat timing: FAIL, missing $path"
    exit 1
  }
  return $path
}

# Read the cell and memory libraries of the corner: LVT and SLVT of the
# flow, RVT of the top's ECO
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
read_liberty [need $lib_dir/fakeram7_256x256.lib]

# Link the top over the tile's own netlist
read_verilog [need $::env(KPM_TILE_NETLIST)]
read_verilog [need $::env(KPM_TOP_NETLIST)]
link_design kpm_top

# Read the parasitics of the top and of each tile copy
read_spef [need $::env(KPM_TOP_SPEF)]
set tiles {}
foreach cell [get_cells u_tile*] {
  if {[regexp {^u_tile[0-7]$} [get_full_name $cell]]} {
    lappend tiles $cell
  }
}
if {[llength $tiles] != 8} {
  puts "flat timing: FAIL, found [llength $tiles] tiles"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need $::env(KPM_TILE_SPEF)]
}

# Read the mode's constraints, then again with the tree built
# The port budgets count from the mean clock arrival, which needs the
# clocks defined and propagated first.
set ::env(KPM_CONSTRAINTS) [file normalize constraints]
read_sdc [need constraints/kpm_top.$mode.sdc]
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null
set ::clock_tree_built 1
read_sdc constraints/kpm_top.$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths of both kinds
# A path end lives only until the next search, so its slack is read at once.
proc worst_slack {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "flat timing: FAIL, no timed $kind path"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}
set setup_wns [worst_slack max]
set hold_wns [worst_slack min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set report [open $report_dir/flat_${mode}_${corner}.rpt w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  >> $report_dir/flat_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  >> $report_dir/flat_${mode}_${corner}.rpt

# Report the clock arrival at each group of sinks
# Groups: the top's own registers, the memories' clock pins, and the
# registers of each tile copy. Skew is the spread within and across them.
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeram7_256x256"} {
    set group memories
  } elseif {[regexp {^(u_tile[0-7])/} $name -> tile]} {
    set group $tile
  } else {
    set group top
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  dict lappend groups $group $arrival
}
set all {}
set report [open $report_dir/flat_${mode}_${corner}.latency w]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  lappend all {*}$values
  set line [format "%-9s %6d sinks, insertion %.1f to %.1f ps, spread %.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $report $line
  puts "flat timing: $line"
}
set line [format "all       %6d sinks, insertion %.1f to %.1f ps, spread %.1f ps" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts $report $line
close $report

# Return the leaf pin or port that drives a pin's net, across the hierarchy
proc net_driver {pin} {
  set pins [$pin connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
      break
    }
  }
  $pins finish
  return $driver
}

# Return the clock port behind a clock buffer or gate, and 1 when a clock
# gate stands between them
proc clock_root {instance} {
  upvar #0 roots roots
  set name [get_full_name $instance]
  if {![dict exists $roots $name]} {
    set cell [get_property $instance ref_name]
    set gate [string match ICG* $cell]
    set input [$instance find_pin [expr {$gate ? "CLK" : "A"}]]
    set driver [expr {$input eq "NULL" || !($gate || [regexp {^(BUF|INV|HB)} $cell]) ? "" : [net_driver $input]}]
    if {$driver eq ""} {
      dict set roots $name [list none 0]
    } elseif {[$driver is_top_level_port]} {
      dict set roots $name [list [get_full_name $driver] $gate]
    } else {
      lassign [clock_root [$driver instance]] port behind
      dict set roots $name [list $port [expr {$gate || $behind}]]
    }
  }
  return [dict get $roots $name]
}

# Write each sink's arrival with its group and leaf driver for the skew check
# The top's registers split by clock port into free-running and gated ones.
set roots [dict create]
set arrivals [open $report_dir/flat_${mode}_${corner}.arrivals w]
puts $arrivals "# sink group leaf late_ps early_ps, written by tests/sta/flat_timing.tcl ($mode, $corner)"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
    puts $arrivals "$name unclocked none - -"
    continue
  }
  set driver [net_driver $pin]
  set leaf [expr {$driver eq "" ? "none" : [get_full_name $driver]}]
  if {$driver eq ""} {
    lassign {none 0} port behind
  } elseif {[$driver is_top_level_port]} {
    lassign [list $leaf 0] port behind
  } else {
    lassign [clock_root [$driver instance]] port behind
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_256x256"} {
    set group memories
  } elseif {[regexp {^(u_tile[0-7])/} $name -> tile]} {
    set group $tile
  } else {
    set group $port.[expr {$behind ? "gated" : "free"}]
  }
  puts $arrivals [format "%s %s %s %.2f %.2f" $name $group $leaf $late $early]
}

# Write the arrival at each tile's clock pin
# The hierarchical pin has no arrival of its own, so the tile's first
# clock loads stand for it.
foreach tile $tiles {
  set name [get_full_name $tile]
  set pins [[get_pins $name/core_clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[$pin is_load] && [$pin is_leaf] && [string match $name/* [get_full_name $pin]] &&
        [string is double -strict $late] && ![string match -nocase *inf* $late$early]} {
      puts $arrivals [format "%s/core_clk tile_pin %s %.2f %.2f" $name [get_full_name $pin] $late $early]
    }
  }
  $pins finish
}
close $arrivals

# Judge the mode and corner
puts [format "flat timing: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing: FAIL ($mode, $corner)"
  exit 1
}
puts "flat timing: PASS ($mode, $corner)"
