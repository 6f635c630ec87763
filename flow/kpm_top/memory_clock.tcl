# Memory clocks ahead of their writers

set block [ord::get_db_block]
set hold_target $::env(KPM_MEMORY_HOLD_TARGET)
# Setup slack wanted on each memory's read paths, where set (ps)
if {[env_var_exists_and_non_empty KPM_MEMORY_SETUP_TARGET]} {
  set setup_target $::env(KPM_MEMORY_SETUP_TARGET)
} else {
  set setup_target ""
}
set hold_rank $::env(KPM_MEMORY_HOLD_RANK)
set reserve $::env(KPM_MEMORY_SLACK_RESERVE)

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(KPM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc kpm_endpoint_slacks {delay args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay {*}$args \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend slacks [get_property $path slack]
  }
  return [lsort -real $slacks]
}

proc kpm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc kpm_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Return the memory clock buffers below a clock buffer, and how many other
# sinks it clocks
proc kpm_downstream {inst} {
  global kpm_down
  set name [$inst getName]
  if {[info exists kpm_down($name)]} {
    return $kpm_down($name)
  }
  set memories {}
  set others 0
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match memory_clock_*_buffer [$load getName]]} {
      lappend memories [$load getName]
    } elseif {[string match BUF* [[$load getMaster] getName]] && ![$load isDoNotTouch]} {
      lassign [kpm_downstream $load] below other
      lappend memories {*}$below
      incr others $other
    } else {
      incr others
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    incr others
  }
  set kpm_down($name) [list [lsort -unique $memories] $others]
  return $kpm_down($name)
}

# Find each memory's want and room
# A memory input needs 50 ps of hold at every corner, and the feeder's word
# registers drive the write data from their outputs, so a memory clocked
# with its writers misses hold on most of its 256 data pins. Its read side
# can take the opposite skew. The want is taken at the KPM_MEMORY_HOLD_RANK-th
# worst input, which leaves a few control pins to repair. With
# KPM_MEMORY_SETUP_TARGET set, a memory whose worst read path has less setup
# slack than that wants the difference as well. The room is the worst
# setup slack at the inputs or hold slack at the outputs, less
# KPM_MEMORY_SLACK_RESERVE.
set wants [dict create]
set rooms [dict create]
set advances [dict create]
set figures [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set memory [$inst getName]
  set driver [kpm_driver [[$inst findITerm clk] getNet]]
  if {$driver eq "" || ![string match memory_clock_*_buffer [[$driver getInst] getName]]} {
    error "Memory clock: $memory has no clock buffer of its own"
  }
  set buffer [[$driver getInst] getName]
  set inputs [get_pins "$memory/wd_in* $memory/addr_in* $memory/we_in $memory/ce_in"]
  set hold_in [kpm_endpoint_slacks min -to $inputs]
  set setup_in [kpm_endpoint_slacks max -to $inputs]
  set hold_out [kpm_endpoint_slacks min -from [get_pins $memory/clk]]
  if {[llength $hold_in] == 0 || [llength $setup_in] == 0 || [llength $hold_out] == 0} {
    error "Memory clock: no timed path at $memory"
  }
  set rank [expr {min($hold_rank, [llength $hold_in]) - 1}]
  set want [expr {$hold_target - [lindex $hold_in $rank]}]
  # A read path short of the setup target wants the memory clocked ahead too
  set setup_out [kpm_endpoint_slacks max -from [get_pins $memory/clk]]
  if {[llength $setup_out] == 0} {
    error "Memory clock: no timed read path at $memory"
  }
  if {$setup_target ne ""} {
    set want [expr {max($want, $setup_target - [lindex $setup_out 0])}]
  }
  dict set wants $buffer $want
  dict set rooms $buffer [expr {min([lindex $setup_in 0], [lindex $hold_out 0]) - $reserve}]
  dict set advances $buffer 0.0
  dict set figures $buffer [list $memory [lindex $hold_in $rank] [lindex $setup_in 0] [lindex $hold_out 0] [lindex $setup_out 0]]
}

# Take delay buffers out of the memory branches, nearest the memory first
# Only the tree builder's balancing buffers go, never a repeater, and only
# where they clock memories alone and every memory behind stays in its room.
set removed 0
foreach {buffer want} [lsort -stride 2 -index 1 -real -decreasing [dict get $wants]] {
  set net [[[$block findInst $buffer] findITerm A] getNet]
  while {[dict get $advances $buffer] + 5 < $want} {
    set driver [kpm_driver $net]
    if {$driver eq ""} {
      break
    }
    set upstream [$driver getInst]
    if {![string match BUF* [[$upstream getMaster] getName]] || [$upstream isDoNotTouch]} {
      break
    }
    set input_net [[$upstream findITerm A] getNet]
    lassign [kpm_downstream $upstream] memories others
    if {$others > 0} {
      break
    }
    if {![string match delaybuf_* [$upstream getName]]} {
      set net $input_net
      continue
    }
    set output_net [[$upstream findITerm Y] getNet]
    set loads {}
    set delay 0
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
        set arrival [kpm_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        set delay [expr {max($delay, $arrival - [kpm_arrival $upstream A])}]
      }
    }
    set fits 1
    foreach memory $memories {
      if {[dict get $advances $memory] + $delay > [dict get $rooms $memory]} {
        set fits 0
      }
    }
    if {!$fits} {
      break
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $upstream
    odb::dbNet_destroy $output_net
    array unset ::kpm_down
    incr removed
    foreach memory $memories {
      dict set advances $memory [expr {[dict get $advances $memory] + $delay}]
    }
    set net $input_net
  }
}

# Report each memory
estimate_parasitics -placement
foreach {buffer want} [lsort -stride 2 -index 1 -real -decreasing [dict get $wants]] {
  lassign [dict get $figures $buffer] memory hold setup out read
  puts [format "Memory clock: %-14s %6.1f ps ahead, wanted %6.1f (hold %.1f ps at input %d, setup %.1f ps in, hold %.1f ps out, setup %.1f ps out)" \
    $memory [dict get $advances $buffer] $want $hold $hold_rank $setup $out $read]
}
puts "Memory clock: $removed delay buffers taken out of the memory branches"
