# Repeater ECO on the routed top

# A few long two-pin nets stay over the slew limit after routing, where
# the global router's estimate had read them well inside it, and no
# threshold-voltage swap of their drivers brings them back. Each gets a
# repeater halfway along. Every other cell stays locked in place, and
# only the split nets lose their wires before the detailed router runs.
#
# KPM_ECO_SOURCE   results folder of the routed top (6_final.odb)
# KPM_ECO_SPEF     extraction of that database (flow/scripts/eco_extract.tcl)
# KPM_ECO_SDC      constraints of the functional mode
source $::env(SCRIPTS_DIR)/util.tcl
set source_dir $::env(KPM_ECO_SOURCE)
set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir

# Read the slow corner, with the RVT twins, and the routed top
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
  if {[string match *_LVT_* [file tail $lib]]} {
    read_liberty [file join [file dirname $lib] [string map {_LVT_ _RVT_} [file tail $lib]]]
  }
}
read_db $source_dir/6_final.odb
read_sdc $::env(KPM_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(KPM_ECO_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# List the load pins over their slew limit, by net
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set nets [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  puts [format "ECO route: %s at %.1f ps" $name $slew]
  dict lappend nets [get_full_name [get_nets -of_objects $pin]] $name
}
if {[dict size $nets] == 0} {
  puts "ECO route: no pin over its slew limit"
}

# Start the incremental global route before any edit
remove_fillers
source $::env(KPM_ROOT)/flow/kpm_top/grt.tcl
global_route -start_incremental

# Insert one repeater per net, halfway to the far loads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater $::env(KPM_ECO_REPEATER)
set index 0
set changed {}
set new_cells {}
dict for {net_name load_names} $nets {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set box [$driver_inst getBBox]
  set x 0
  set y 0
  foreach name $load_names {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    lassign [$inst getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set count [llength $load_names]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 + $x / $count) / 2.0 / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 + $y / $count) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $repeater -load_pins [get_pins $load_names] \
    -location [list $x $y] -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index

  # Find the names given, which carry the net's hierarchy
  set new_net [get_nets -of_objects [get_pins [lindex $load_names 0]]]
  set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
  lappend new_cells [sta::sta_to_db_inst $buffer]
  lappend changed $db_net [sta::sta_to_db_net $new_net]
  puts [format "ECO route: %s drives %d of %s from (%.1f, %.1f) um" [get_full_name $buffer] $count $net_name $x $y]
  incr index
}

# Legalize the new cells between locked ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO route: %s placed at (%.3f, %.3f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Drop the split nets' wires and route them again
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill, connect supplies and write the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "ECO route: the design has unrouted nets"
}
write_db $out_dir/6_final.odb
file copy -force $source_dir/6_final.sdc $out_dir/6_final.sdc
puts "ECO route: [llength $new_cells] repeaters, written to $out_dir/6_final.odb"
