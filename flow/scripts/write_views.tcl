# Tile views for the top

# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded, every view takes the slow clock-to-output, which
# hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(KPM_ROOT)/flow/scripts/open_pins.tcl
set corner $::env(CORNERS)
set source_odb $::env(RESULTS_DIR)/$::env(KPM_VIEW_SOURCE)
read_db $source_odb
puts "Writing the $corner view of [file tail $source_odb]"

# Read the flow constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from it,
# which would make the top read hold about 25 ps better than it is.
# With a built tree the port budgets count from the mean clock arrival.
set routed [expr {[file rootname $::env(KPM_VIEW_SOURCE)] ne "3_place"}]
if {$routed} {
  set ::clock_tree_built 1
}
rename set_driving_cell kpm_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename kpm_set_driving_cell set_driving_cell

# Give the clock pin the edge that the top gives it
# The top drives each tile's clock pin from a buffer of its own beside the
# pin (flow/kpm_top/cts_post.tcl). The model is written for that buffer's
# output slew at this corner, into the tile's clock pin and a short wire
# (KPM_TILE_CLOCK_LOAD, fF), from a tree slew at its input
# (KPM_TILE_CLOCK_INPUT_SLEW, ps); without it the model would time every
# arc from an ideal edge.
set corner_libs $::env([string toupper $corner]_LIB_FILES)
set clock_slew [exec python3 $::env(KPM_ROOT)/scripts/clock_pin_slew.py \
  --lib {*}$corner_libs --cell $::env(KPM_TILE_CLOCK_BUFFER) \
  --input-slew $::env(KPM_TILE_CLOCK_INPUT_SLEW) --load $::env(KPM_TILE_CLOCK_LOAD)]
set_input_transition $clock_slew [get_ports core_clk]
puts "Clock pin core_clk: $clock_slew ps from $::env(KPM_TILE_CLOCK_BUFFER) at $corner"

# Take the extracted wires of a routed tile, else estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Trim the obstruction of the layer above the pins to the tile's shapes
# The pins on the north edge are reached with a via from the layer above,
# whose obstruction write_abstract_lef runs up to the edge although the
# tile has no shape there. Rectangles on that layer above its highest
# wire, strap or pin, widened by the layer's spacing, are dropped.
proc kpm_trim_above_pins {lef layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [$tech findLayer $layer]
  set top 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $tech_layer} {
          set top [expr {max($top, [$wire yMax])}]
        }
      }
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] &&
          [$decoder getLayer] eq $tech_layer} {
        set top [expr {max($top, [lindex [$decoder getPoint] 1] + [$tech_layer getWidth])}]
      }
    }
  }
  set limit [expr {($top + [$tech_layer getSpacing]) / double($dbu)}]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set start [string first "\n    LAYER $layer ;" $text]
  if {$start < 0} {
    error "write_views: no $layer obstruction in the abstract"
  }
  set end [string first "\n    LAYER" $text [expr {$start + 1}]]
  set finish [string first "\n  END" $text [expr {$start + 1}]]
  if {$end < 0 || ($finish >= 0 && $finish < $end)} {
    set end $finish
  }
  set kept {}
  set dropped 0
  foreach line [split [string range $text $start [expr {$end - 1}]] "\n"] {
    if {[regexp {RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;} $line -> x0 y0 x1 y1] && $y0 >= $limit} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set text [string replace $text $start [expr {$end - 1}] [join $kept "\n"]]
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts [format "Abstract: %s obstruction ends at %.3f um, %d rectangles dropped" $layer $limit $dropped]
}

# Declare the supplies as supply pins
# write_timing_model lists VDD and VSS as plain input pins, which no netlist
# has. Each becomes a pg_pin on a voltage_map of the library's nominal
# voltage, as in the standard-cell libraries.
proc kpm_supply_pins {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "write_views: $lib has no nom_voltage"
  }
  foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    set start -1
    set pattern [string map [list NAME $name] {\n([ \t]*)pin\s*\(\s*"?NAME"?\s*\)\s*\{}]
    if {[regexp -indices $pattern $text found indent]} {
      set start [lindex $found 0]
    }
    if {$start < 0} {
      error "write_views: $lib has no pin $name"
    }
    set depth 0
    set end -1
    for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
      set char [string index $text $i]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          set end $i
          break
        }
      }
    }
    if {$end < 0} {
      error "write_views: unbalanced pin $name in $lib"
    }
    set pad [string range $text [lindex $indent 0] [lindex $indent 1]]
    set group "\n${pad}pg_pin($name) \{\n${pad}  voltage_name : $name;\n${pad}  pg_type : $type;\n${pad}\}"
    set text [string replace $text $start $end $group]
    if {![regexp "voltage_map\\s*\\(\\s*$name\\s*," $text]} {
      regexp -indices {nom_voltage\s*:[^;]*;} $text place
      set after [lindex $place 1]
      set text "[string range $text 0 $after]\n  voltage_map ($name, $level);[string range $text [expr {$after + 1}] end]"
    }
  }
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
  puts "Timing model: VDD and VSS written as supply pins at $voltage V"
}

# Write the abstract for the top's own flow
# The global router halves M7 over a block whose view obstructs M6: on run
# e's clock tree database, M7 had 6.15 M resources with the tile's view
# and 7.11 M with a copy of it without the M6 obstruction, and the tile
# rows overflowed on M7 alone. The top's flow therefore reads a copy of
# the abstract without the obstruction of LAYER, and puts the same
# rectangles into its own floorplan as routing obstructions
# (flow/kpm_top/macros.tcl), which the global and detailed routers honour
# as they would the view's. The hand-off view keeps them.
proc kpm_route_view {lef route_lef layer} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set start [string first "\n    LAYER $layer ;" [string range $text [string first "\n  OBS" $text] end]]
  if {$start < 0} {
    error "write_views: no $layer obstruction in $lef"
  }
  set start [expr {$start + [string first "\n  OBS" $text]}]
  set end [string first "\n    LAYER" $text [expr {$start + 1}]]
  set finish [string first "\n  END" $text [expr {$start + 1}]]
  if {$end < 0 || ($finish >= 0 && $finish < $end)} {
    set end $finish
  }
  set removed [regexp -all {RECT} [string range $text $start [expr {$end - 1}]]]
  set text [string replace $text $start [expr {$end - 1}] ""]
  set channel [open $route_lef w]
  puts $channel "# Generated by flow/scripts/write_views.tcl from [file tail $lef]: the same view"
  puts $channel "# without its $layer obstruction, for the top's flow only."
  puts -nonewline $channel $text
  close $channel
  puts "Abstract for the top's flow: $removed $layer obstruction rectangles moved to the top's floorplan"
}

# Write the timing model and, once, the abstract
write_timing_model -scene $corner -library_name kpm_tile_$corner -cell_name kpm_tile \
  $::env(RESULTS_DIR)/kpm_tile_$corner.lib
kpm_supply_pins $::env(RESULTS_DIR)/kpm_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/kpm_tile.lef
  kpm_open_pins $::env(RESULTS_DIR)/kpm_tile.lef
  kpm_trim_above_pins $::env(RESULTS_DIR)/kpm_tile.lef M6
  kpm_route_view $::env(RESULTS_DIR)/kpm_tile.lef $::env(RESULTS_DIR)/kpm_tile.route.lef M6
}
