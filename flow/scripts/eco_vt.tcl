# Threshold-voltage ECO on the routed database

# Swaps LVT cells on the paths that miss setup at the slow corner for their
# SLVT twins. The twins share footprint and pins, so no cell moves and no
# wire changes; only the GDS is written again. The result is the fill
# stage of the eco variant, from which the flow's final report and GDS
# steps run as usual.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(KPM_ECO_SOURCE)
set margin $::env(KPM_ECO_MARGIN)
read_db $source_dir/6_final.odb

# Time the functional mode with the extracted wires
set ::clock_tree_built 1
read_sdc $::env(KPM_ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $source_dir/6_final.spef

# Return the worst setup slack at the slow corner
proc worst_setup {} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# Swap the LVT cells of the failing paths, worst paths first
set swapped 0
set register_swaps 0
puts [format "ECO: worst setup slack %.1f ps before" [worst_setup]]
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  foreach path $paths {
    set path_swaps 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin eq ""} {
        continue
      }
      replace_cell $inst [lindex $twin 0]
      incr round_swaps
      incr path_swaps
    }
    # Once a path has no LVT cell left, its capturing register: the SLVT
    # twin has the shorter setup time. Its clock-to-output shortens too, so
    # hold is checked below.
    # An output port has no register.
    set endpoint [get_property $path endpoint]
    if {$path_swaps == 0 && [get_property $endpoint is_port] == 0} {
      set inst [get_cells -of_objects $endpoint]
      set master [get_property $inst ref_name]
      if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {$twin ne ""} {
          replace_cell $inst [lindex $twin 0]
          incr round_swaps
          incr register_swaps
        }
      }
    }
  }
  incr swapped $round_swaps
  puts [format "ECO: round %d swapped %d cells, worst setup slack %.1f ps" $round $round_swaps [worst_setup]]
  if {$round_swaps == 0} {
    break
  }
}

# Count the flavors
set block [ord::get_db_block]
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
    incr logic
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
}
puts [format "ECO: %d cells swapped, SLVT share %.1f%% of %d cells" $swapped [expr {100.0 * $slvt / $logic}] $logic]
puts "ECO: $register_swaps of them capturing registers"
report_worst_slack -max
report_worst_slack -min
set hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
if {$hold < 0} {
  error [format "ECO: hold slack %.1f ps after the swaps" $hold]
}

# Write the fill stage of the eco variant
set eco_dir $::env(RESULTS_DIR)
file mkdir $eco_dir
write_db $eco_dir/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $eco_dir/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $eco_dir/6_final.sdc
