# Threshold-voltage ECO on the routed top, timed as sign-off times it

# Reads the routed top flat and times it with the parasitics that
# flow/scripts/eco_extract.tcl extracted from it. The flow's own SPEF,
# read into OpenROAD, lost the pins under kept modules (STA-1648) and its
# slack differed from sign-off's by 100 ps; a flat read of the extracted
# SPEF with its own path divider names every pin.
#
# It times both of sign-off's modes, functional and scan shift, at the
# slow and the fast corner: four scenes in one session, with the one
# extraction at both corners. Setup is judged in the functional mode at
# the slow corner, hold in all four scenes.
#
# The ECO only swaps cells for their twins of another threshold voltage,
# which share footprint and pins, so no cell moves and no wire changes:
#   setup: LVT cells of failing paths to SLVT, then the capturing
#     register of a path with no LVT cell left to swap, each kept only
#     while hold through it stays at its margin or no worse in every
#     scene;
#   hold: cells of paths failing in any scene one flavor slower, LVT to
#     RVT and SLVT to LVT, each kept only while setup through it stays
#     above its margin;
#   clock leaves to another flavor where an endpoint gains, while no
#     scene's worst or total slack gets worse;
#   the clock buffers that a failing path's launch and capture do not
#     share, launch side to SLVT and capture side to RVT, under the same
#     rule;
#   slew: LVT drivers of pins over their slew limit to SLVT, while hold
#     in every scene and setup through them stay at their margins or no
#     worse.
# A repair that inserts cells needs a new detailed route, and OpenROAD's
# detailed router routes a read-back database again from the start: on
# the routed tile, 68 hold buffers took it to 475,846 markers in its
# first pass and then to a crash. The result is the fill stage of the eco
# variant, from which the flow's final report and GDS steps run as usual.
#
# KPM_ECO_SOURCE          results folder of the routed top (6_final.odb)
# KPM_ECO_SDC             constraints of the functional mode
# KPM_ECO_SHIFT_SDC       constraints of the scan shift mode
# KPM_ECO_SETUP_MARGIN    setup margin, ps
# KPM_ECO_HOLD_MARGIN     hold margin, ps
source $::env(SCRIPTS_DIR)/util.tcl
set source_dir $::env(KPM_ECO_SOURCE)
set eco_dir $::env(RESULTS_DIR)
set setup_margin $::env(KPM_ECO_SETUP_MARGIN)
set hold_margin $::env(KPM_ECO_HOLD_MARGIN)
set mode_sdc [dict create]
foreach {mode name} {func KPM_ECO_SDC shift KPM_ECO_SHIFT_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "ECO: no constraints of the $mode mode ($name)"
  }
  dict set mode_sdc $mode $::env($name)
}
file mkdir $eco_dir

# Read the libraries of both corners, with the RVT twins
# The flow's define_corners makes scenes of a single mode, which OpenSTA
# drops once named modes are made, so each library is read once without
# a corner and the scenes below name those of their corner.
set corner_libs [dict create]
set read_libs [dict create]
foreach corner {slow fast} {
  set files {}
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    # Time the tiles by their table models, as sign-off does. With the
    # scalar model that the flow reads, the ECO read every path of the
    # release build above +9.6 ps, where flat timing read -13.2 ps on a
    # feeder-to-tile path.
    if {[regexp {^kpm_tile_[a-z]+\.lib$} [file tail $lib]]} {
      set lib [file rootname $lib].tables.lib
      if {![file exists $lib]} {
        error "ECO: no tile table model $lib"
      }
    }
    lappend files $lib
    if {[string match *_LVT_* [file tail $lib]]} {
      set twin [file join [file dirname $lib] [string map {_LVT_ _RVT_} [file tail $lib]]]
      if {![file exists $twin]} {
        error "ECO: no RVT library $twin"
      }
      lappend files $twin
    }
  }
  foreach lib $files {
    if {![dict exists $read_libs $lib]} {
      read_liberty $lib
      dict set read_libs $lib 1
    }
  }
  dict set corner_libs $corner [lsort -unique $files]
}

read_db $source_dir/6_final.odb

# The RVT layouts
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Define the scenes and read each mode's constraints
# This OpenSTA's set_mode does not return to a mode once a later one is
# made, so each mode is read whole, with its propagated clocks, before
# the next. The sign-off SDC helper refuses, for the whole session, a
# second input delay with a reference pin on a port; each mode keeps its
# own constraints, so the helper's record is cleared before each mode.
# The shift SDC gives the ports the budgets of sign-off's shift mode.
#
# An SDC counts its port budgets from the register nearest the mean clock
# arrival over every scene timed so far. Under the shift mode's constant
# test enable, OpenSTA passes no clock through the clock gates, and a
# register behind one, chosen from the functional mode's arrivals, left
# every port of the shift mode unconstrained on the routed tile. The
# shift mode is therefore read first, and the ECO stops if a mode's
# budgets count from a register that gets no clock in that mode.
set ::clock_tree_built 1
set hold_scenes {func_slow func_fast shift_slow shift_fast}
foreach mode {shift func} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]

  # Check the registers that the port budgets count from
  set written $eco_dir/eco_$mode.sdc
  write_sdc $written
  set file [open $written]
  set text [read $file]
  close $file
  file delete $written
  set references [dict create]
  foreach {match name} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $name 1
  }
  foreach name [dict keys $references] {
    if {[llength [find_timing_paths -from [get_pins $name] -scenes [list ${mode}_slow ${mode}_fast] \
        -unconstrained -group_path_count 1]] == 0} {
      error "ECO: the $mode mode's port budgets count from $name, which has no clock in that mode"
    }
  }
  puts "ECO: $mode mode: port budgets count from [join [dict keys $references] {, }]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(KPM_ROOT)/flow/scripts/final_pre.tcl

# Read the extracted wires flat
# The extraction ran in a session of its own (flow/scripts/eco_extract.tcl)
# on the same routed database, since extract_parasitics drops the
# router's patches from the database in memory: trial n21's ECO'd
# database kept 6 of the 189,845 patch rectangles of the routed one, and
# its GDS lacked 17 M2 wire ends, which sign-off's lvs check found.
# The swaps below change no wire, so the extraction holds for them.
set spef $eco_dir/eco.spef
if {![file exists $spef]} {
  error "ECO: no extraction $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

proc kpm_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
# Return hold slack in each scene, in the order of hold_scenes
proc kpm_hold {args} {
  set slacks {}
  foreach scene $::hold_scenes {
    lappend slacks [kpm_slack min $scene {*}$args]
  }
  return $slacks
}
# Return the scenes in which hold falls below both its margin and its
# value before
proc kpm_hold_drops {before after} {
  set scenes {}
  foreach scene $::hold_scenes old $before new $after {
    if {$new < min($old, $::hold_margin) - 0.01} {
      lappend scenes $scene
    }
  }
  return $scenes
}
proc kpm_scene_counts {counts} {
  set parts {}
  foreach scene $::hold_scenes {
    lappend parts [format "%s %d" [string map {_ " "} $scene] \
      [expr {[dict exists $counts $scene] ? [dict get $counts $scene] : 0}]]
  }
  return [join $parts ", "]
}
proc kpm_hold_text {slacks} {
  set parts {}
  foreach scene $::hold_scenes slack $slacks {
    lappend parts [format "%.1f ps at %s" $slack [string map {_ " "} $scene]]
  }
  return [join $parts ", "]
}
proc kpm_timing_text {} {
  return [format "setup %.1f ps at func slow; hold %s" [kpm_slack max func_slow] \
    [kpm_hold_text [kpm_hold]]]
}
puts "ECO: before: [kpm_timing_text]"

# Return the output pins and the endpoint of each path, read before any
# swap: a swap invalidates the path objects of earlier queries, while pins
# stay (a twin has the same pins).
proc kpm_path_pins {paths} {
  set result {}
  foreach path $paths {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend outputs $pin
      }
    }
    set endpoint [get_property $path endpoint]
    lappend result [list $outputs $endpoint [get_property $endpoint is_port]]
  }
  return $result
}

# Return the twin of a cell in another flavor, or ""
proc kpm_twin {inst from to} {
  set master [get_property $inst ref_name]
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_${to}] 0]
}

# Swap a cell to its SLVT twin, kept only while hold through the cell
# stays at its margin or no worse in every scene; for a capturing
# register, through its data pin too. A refused cell is not tried again,
# and the scenes that refused it are counted.
proc kpm_setup_swap {inst twin {data ""}} {
  set name [get_full_name $inst]
  if {[dict exists $::setup_kept $name]} {
    return 0
  }
  set pins [concat [get_pins -of_objects $inst -filter "direction==output"] $data]
  set master [get_property $inst ref_name]
  set before [kpm_hold -through $pins]
  replace_cell $inst $twin
  set drops [kpm_hold_drops $before [kpm_hold -through $pins]]
  if {$drops eq ""} {
    return 1
  }
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  dict set ::setup_kept $name $drops
  foreach scene $drops {
    dict incr ::setup_drops $scene
  }
  return 0
}

# Setup: LVT to SLVT along the failing paths, worst first
set setup_swaps 0
set register_swaps 0
set setup_kept [dict create]
set setup_drops [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes func_slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  set round_kept [dict size $setup_kept]
  foreach path [kpm_path_pins $paths] {
    lassign $path outputs endpoint is_port
    set path_swaps 0
    foreach pin $outputs {
      set inst [get_cells -of_objects $pin]
      set twin [kpm_twin $inst L SL]
      if {$twin ne ""} {
        incr path_swaps [kpm_setup_swap $inst $twin]
      }
    }
    # A path with no LVT cell left to swap: its capturing register, whose
    # SLVT twin has the shorter setup time. An output port has none.
    if {$path_swaps == 0 && !$is_port} {
      set inst [get_cells -of_objects $endpoint]
      set twin [kpm_twin $inst L SL]
      if {$twin ne "" && [kpm_setup_swap $inst $twin $endpoint]} {
        incr path_swaps
        incr register_swaps
      }
    }
    incr round_swaps $path_swaps
  }
  incr setup_swaps $round_swaps
  puts [format "ECO: setup round %d swapped %d cells to SLVT, %d kept by hold; %s" $round $round_swaps \
    [expr {[dict size $setup_kept] - $round_kept}] [kpm_timing_text]]
  if {$round_swaps == 0} {
    break
  }
}
puts [format "ECO: setup: %d cells kept from SLVT by hold, which would fall in %s of them" \
  [dict size $setup_kept] [kpm_scene_counts $setup_drops]]

# Hold: one flavor slower along the paths failing in any scene, where
# setup allows: LVT to RVT, and SLVT to LVT, since the flow's own repairs
# leave SLVT cells on short paths that meet setup by a wide margin (the
# release build of commit 0a3e9d1 kept 12 hold misses at FF, in the match
# list, behind five SLVT cells each). An SLVT cell made LVT may go on to
# RVT in a later round.
set hold_swaps 0
set hold_swaps_lvt 0
set hold_refused 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes $hold_scenes -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  foreach path [kpm_path_pins $paths] {
    foreach pin [lindex $path 0] {
      set inst [get_cells -of_objects $pin]
      set twin [kpm_twin $inst L R]
      set to_lvt 0
      if {$twin eq ""} {
        set twin [kpm_twin $inst SL L]
        set to_lvt 1
      }
      if {$twin eq ""} {
        continue
      }
      set master [get_property $inst ref_name]
      replace_cell $inst $twin
      if {[kpm_slack max func_slow -through $pin] < $setup_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        incr hold_refused
      } else {
        incr round_swaps
        incr hold_swaps_lvt $to_lvt
      }
    }
  }
  incr hold_swaps $round_swaps
  puts [format "ECO: hold round %d swapped %d cells one flavor slower; %s" $round $round_swaps [kpm_timing_text]]
  if {$round_swaps == 0} {
    break
  }
}

# Clock leaves: a leaf buffer or gate to another flavor moves every
# register that it clocks by a few ps. The slower twin of a capturing
# register's leaf helps setup, the faster twin of a launching register's
# leaf too; hold takes the opposite moves. A move is kept only while the
# endpoint improves in its worst scene and neither worst slack nor total
# negative slack gets worse, for setup in the functional mode at the slow
# corner, for hold in every scene.
proc kpm_clock_pin {inst} {
  foreach name {CLK clk core_clk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}
proc kpm_leaf {clock_pin} {
  if {$clock_pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc kpm_state {} {
  set state [list [list [sta::worst_slack -max -scene func_slow] \
    [sta::total_negative_slack -max -scene func_slow] $::setup_margin]]
  foreach scene $::hold_scenes {
    lappend state [list [sta::worst_slack -min -scene $scene] \
      [sta::total_negative_slack -min -scene $scene] $::hold_margin]
  }
  return $state
}
proc kpm_no_worse {before after} {
  foreach old $before new $after {
    lassign $old slack tns margin
    lassign $new new_slack new_tns
    if {$new_slack < min($slack, $margin) - 0.01 || $new_tns < $tns - 0.01} {
      return 0
    }
  }
  return 1
}
proc kpm_worst {delay scenes args} {
  set worst 1e9
  foreach scene $scenes {
    set worst [expr {min($worst, [kpm_slack $delay $scene {*}$args])}]
  }
  return $worst
}
proc kpm_try_leaf {leaf to delay scenes endpoint} {
  if {$leaf eq ""} {
    return 0
  }
  set from [regsub {.*_ASAP7_75t_} [get_property $leaf ref_name] {}]
  if {$from eq $to} {
    return 0
  }
  set twin [kpm_twin $leaf $from $to]
  if {$twin eq ""} {
    return 0
  }
  set master [get_property $leaf ref_name]
  set before [kpm_state]
  set slack [kpm_worst $delay $scenes -to $endpoint]
  replace_cell $leaf $twin
  set after [kpm_state]
  if {[kpm_worst $delay $scenes -to $endpoint] > $slack + 0.5 && [kpm_no_worse $before $after]} {
    return 1
  }
  replace_cell $leaf [lindex [get_lib_cells */$master] 0]
  return 0
}
set clock_swaps 0
foreach {delay scenes margin capture_to launch_to} \
  [list max func_slow $setup_margin R SL min $hold_scenes $hold_margin SL R] {
  for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set ends {}
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set startpoint [get_property $path startpoint]
      set capture [expr {[get_property $endpoint is_port] ? "" : \
        [kpm_leaf [kpm_clock_pin [get_cells -of_objects $endpoint]]]}]
      set launch [expr {[get_property $startpoint is_port] ? "" : \
        [kpm_leaf [kpm_clock_pin [get_cells -of_objects $startpoint]]]}]
      lappend ends [list $endpoint $capture $launch]
    }
    set round_swaps 0
    set tried [dict create]
    foreach end $ends {
      lassign $end endpoint capture launch
      foreach leaf [list $capture $launch] to [list $capture_to $launch_to] {
        if {$leaf eq "" || [dict exists $tried [get_full_name $leaf]]} {
          continue
        }
        dict set tried [get_full_name $leaf] 1
        if {[kpm_try_leaf $leaf $to $delay $scenes $endpoint]} {
          incr round_swaps
          break
        }
      }
    }
    incr clock_swaps $round_swaps
    puts [format "ECO: clock round %d (%s) swapped %d leaves; %s" $round $delay $round_swaps \
      [kpm_timing_text]]
    if {$round_swaps == 0} {
      break
    }
  }
}

# Clock paths: the buffers that a failing path's launching clock does not
# share with its capturing clock. The 60 um clock-wire repair after the
# tree buffers some branches more than others: in the release build one
# subtree in the south band arrived about 250 ps after the rest, and its
# registers launch the worst setup path. An LVT buffer on the launching
# side alone takes its SLVT twin, which clocks the launch earlier, and one
# on the capturing side alone its RVT twin, which clocks the capture later,
# each kept only under the same rule as the clock leaves.
proc kpm_clock_drivers {clock_pin} {
  set drivers {}
  set pin $clock_pin
  for {set level 0} {$level < 64} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set pin [get_pins -quiet [get_full_name $inst]/A]
    } elseif {[string match ICG* $master]} {
      set pin [get_pins -quiet [get_full_name $inst]/CLK]
    } else {
      break
    }
    lappend drivers $inst
    if {$pin eq ""} {
      break
    }
  }
  return $drivers
}
set path_clock_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes func_slow -group_path_count 50 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  set ends {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    if {[get_property $endpoint is_port] || [get_property $startpoint is_port]} {
      continue
    }
    set launch [kpm_clock_drivers [kpm_clock_pin [get_cells -of_objects $startpoint]]]
    set capture [kpm_clock_drivers [kpm_clock_pin [get_cells -of_objects $endpoint]]]
    set shared [dict create]
    foreach inst $capture {
      dict set shared [get_full_name $inst] 1
    }
    set launch_only {}
    foreach inst $launch {
      if {[dict exists $shared [get_full_name $inst]]} {
        break
      }
      lappend launch_only $inst
    }
    set launch_names [dict create]
    foreach inst $launch {
      dict set launch_names [get_full_name $inst] 1
    }
    set capture_only {}
    foreach inst $capture {
      if {[dict exists $launch_names [get_full_name $inst]]} {
        break
      }
      lappend capture_only $inst
    }
    lappend ends [list $endpoint $launch_only $capture_only]
  }
  set round_swaps 0
  set tried [dict create]
  foreach end $ends {
    lassign $end endpoint launch_only capture_only
    foreach group [list $launch_only $capture_only] to {SL R} {
      foreach inst $group {
        if {[dict exists $tried [get_full_name $inst]]} {
          continue
        }
        dict set tried [get_full_name $inst] 1
        if {[kpm_try_leaf $inst $to max func_slow $endpoint]} {
          incr round_swaps
        }
      }
    }
  }
  incr path_clock_swaps $round_swaps
  puts [format "ECO: clock path round %d swapped %d buffers; %s" $round $round_swaps \
    [kpm_timing_text]]
  if {$round_swaps == 0} {
    break
  }
}

# Slew: the drivers of pins over their slew limit to SLVT
# The global router's estimate read 1.3 to 1.8 times less slew than the
# routed top on long nets (trial n21: 212 ps at global route, 382 ps
# routed, on a 171 um net across a tile), so a few pins stay over the
# limit after the flow's repair. An LVT driver takes its SLVT twin, whose
# stronger drive sharpens the edge, while hold through it in every scene
# and setup stay at their margins or no worse than before.
proc kpm_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
set slew_refused 0
set slew_before [llength [kpm_slew_pins]]
for {set round 1} {$round <= 3} {incr round} {
  set round_swaps 0
  set drivers [dict create]
  foreach name [kpm_slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] == 1 && ![get_property $driver is_port]} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  foreach name [dict keys $drivers] {
    set driver [get_pins $name]
    set inst [get_cells -of_objects $driver]
    set twin [kpm_twin $inst L SL]
    if {$twin eq ""} {
      continue
    }
    set master [get_property $inst ref_name]
    set hold_before [kpm_hold -through $driver]
    set setup_before [kpm_slack max func_slow -through $driver]
    replace_cell $inst $twin
    set hold_after [kpm_hold -through $driver]
    set setup_after [kpm_slack max func_slow -through $driver]
    if {[kpm_hold_drops $hold_before $hold_after] eq "" && $setup_after >= min($setup_before, $setup_margin)} {
      incr round_swaps
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      incr slew_refused
    }
  }
  incr slew_swaps $round_swaps
  puts [format "ECO: slew round %d swapped %d drivers to SLVT, %d pins over their slew limit" \
    $round $round_swaps [llength [kpm_slew_pins]]]
  if {$round_swaps == 0} {
    break
  }
}
puts [format "ECO: slew: %d pins over their limit before, %d after; %d drivers to SLVT, %d kept by timing" \
  $slew_before [llength [kpm_slew_pins]] $slew_swaps $slew_refused]

# Count the flavors
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor] &&
      ![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    dict incr counts $flavor
  }
}
set logic [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
puts [format "ECO: %d cells to SLVT (%d of them capturing registers), %d one flavor slower for hold (%d of them SLVT to LVT), %d kept by setup, %d clock leaves, %d clock path buffers" \
  $setup_swaps $register_swaps $hold_swaps $hold_swaps_lvt $hold_refused $clock_swaps $path_clock_swaps]
puts [format "ECO: SLVT share %.1f%%, RVT share %.1f%% of %d cells" \
  [expr {100.0 * [dict get $counts SL] / $logic}] [expr {100.0 * [dict get $counts R] / $logic}] $logic]
puts "ECO: after: [kpm_timing_text]"
set tns [list [format "setup %.1f ps at func slow" [sta::total_negative_slack -max -scene func_slow]]]
foreach scene $hold_scenes {
  lappend tns [format "hold %.1f ps at %s" [sta::total_negative_slack -min -scene $scene] \
    [string map {_ " "} $scene]]
}
puts "ECO: after: total negative slack: [join $tns {, }]"

write_db $eco_dir/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $eco_dir/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $eco_dir/6_final.sdc
