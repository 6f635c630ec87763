# Floorplan and scan check

# Usage: KPM_LEVEL=tile|top openroad -exit scripts/check_floorplan.tcl
# Holds the placed database and the level's flow settings to the floorplan
# and scan targets of the specification. KPM_CHECK_ODB names another
# placed database, and KPM_CHECK_SCAN=0 leaves out the scan chains of a
# floorplan database. Exits with 1 on the first run of failures.
set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(KPM_LEVEL)
set results $root/build/flow/results/asap7/kpm_$level/base
set placed [expr {[info exists ::env(KPM_CHECK_ODB)] ? $::env(KPM_CHECK_ODB) : "$results/3_place.odb"}]
set failures 0

proc check {condition text} {
  upvar #0 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

# Read the flow settings
set settings [dict create]
set config [open $root/flow/kpm_$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Sum the synthesized cell area, each flop as the scan flop that replaces it
set db [odb::dbDatabase_create]
odb::read_db $db $results/1_synth.odb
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
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
puts "Checking [file tail $placed] of kpm_$level, [format %.3f $width] x [format %.3f $height] um"

# Return the pins of the ports whose names match a pattern
proc port_boxes {pattern} {
  upvar #0 block block
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$bterm getName] $box]
        }
      }
    }
  }
  return $boxes
}

# Return the net behind the buffers that drive a net, and its driver
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # Hold repair puts delay cells (HB*) on scan paths too
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL ""]
}

# Return the clock port behind a clock net, through gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    lassign [source_of $net] net driver
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [expr {[llength [$net getBTerms]] > 0 ? [[lindex [$net getBTerms] 0] getName] : ""}]
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Trace a chain back from its scan_out port to its scan_in port
# Returns the flops in the chain and the number of tiles passed.
proc trace_chain {chain} {
  upvar #0 block block
  set flops {}
  set tiles 0
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    lassign [source_of $net] net driver
    if {$net eq "NULL"} {
      return [list $flops $tiles broken]
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list $flops $tiles [expr {"scan_in\[$chain\]" in $ports ? "closed" : "open"}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {$master eq "kpm_tile"} {
      incr tiles
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } else {
      return [list $flops $tiles "ends on $master"]
    }
  }
}

# Check the flow settings against the targets
puts "Settings"
set expected [dict get {tile {ratio 2.0 layer M6} top {ratio 1.3 layer M7}} $level]
check {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $expected layer]} \
  "signals route up to [dict get $settings MAX_ROUTING_LAYER], target [dict get $expected layer]"
check {[dict get $settings KPM_ASPECT] == [dict get $expected ratio]} \
  "aspect setting [dict get $settings KPM_ASPECT], target [dict get $expected ratio]"
if {$level eq "tile"} {
  check {[dict get $settings KPM_UTILIZATION] == 0.62} \
    "utilization setting [dict get $settings KPM_UTILIZATION], target 0.62"
} else {
  check {[dict get $settings KPM_CHANNEL] <= 10.0} \
    "channel setting [dict get $settings KPM_CHANNEL] um, target at most 10"
  check {[dict get $settings KPM_PIN_CLEARANCE] >= 15.0} \
    "memory pin clearance setting [dict get $settings KPM_PIN_CLEARANCE] um, target 15"
}

# Check the outline
puts "Outline"
set ratio [expr {$width / $height}]
check {abs($ratio - [dict get $expected ratio]) <= 0.01 * [dict get $expected ratio]} \
  [format "die ratio %.3f, target %.1f within 1%%" $ratio [dict get $expected ratio]]
if {$level eq "tile"} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set start [expr {100.0 * $synth_area / $core_area}]
  check {abs($start - 62.0) <= 0.5} [format "starting utilization %.2f%%, target 62 within 0.5" $start]
}

# Check the routing layers of pins and supply shapes
puts "Layers"
set top_signal [[$tech findLayer [dict get $expected layer]] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
check {$high == 0} "$high signal pins above [dict get $expected layer]"

# Check the routed signal wires, where the database has them
set routed_nets 0
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set routing_level [[$decoder getLayer] getRoutingLevel]
      if {$routing_level > $top_signal} {
        incr high_wires
      }
    }
  }
}
if {$routed_nets > 0} {
  check {$high_wires == 0} "$high_wires signal wire segments of $routed_nets routed nets above [dict get $expected layer]"
} else {
  puts "  note  no routed signal wires in this database; wire layers not checked"
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique [lmap bpin [concat {*}[lmap bterm [$net getBTerms] {$bterm getBPins}]] {
    [[lindex [$bpin getBoxes] 0] getTechLayer] getName
  }]]
  set pin_target [expr {$level eq "tile" ? "M6" : "M9"}]
  check {$pin_layers eq $pin_target} "[$net getName] pins on $pin_layers, target $pin_target"
}
set supply_layers [lsort -unique $supply_layers]
if {$level eq "tile"} {
  check {$supply_layers eq {M1 M2 M5 M6}} "supply rails and straps on $supply_layers, target M1 M2 M5 M6"
} else {
  set below [lmap layer $supply_layers {expr {$layer in {M1 M2 M5 M6 M7 M8 M9} ? [continue] : $layer}}]
  check {"M8" in $supply_layers && "M9" in $supply_layers && [llength $below] == 0} \
    "supply rails and straps on $supply_layers, target the grid on M8 and M9 with local straps on M5 to M7"
}

# Check the pin sides
puts "Pins"
set misplaced 0
foreach entry [port_boxes *] {
  lassign $entry name box
  if {$level eq "tile"} {
    set on_edge [expr {[$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq "M5"}]
  } else {
    set on_edge [expr {[$box xMin] == [$die xMin] && [[$box getTechLayer] getName] eq "M4"}]
  }
  if {!$on_edge && [[$block findBTerm $name] getSigType] eq "SIGNAL"} {
    incr misplaced
  }
}
set edge [expr {$level eq "tile" ? "north edge on M5" : "west edge on M4"}]
check {$misplaced == 0} "$misplaced signal pins off the $edge"
if {$level eq "tile"} {
  set lanes [expr {[llength [port_boxes lane_data*]] / 8}]
  set column [expr {[microns [$core dx]] / $lanes}]
  set astray 0
  foreach entry [port_boxes lane_data*] {
    lassign $entry name box
    regexp {\[([0-9]+)\]} $name -> bit
    set center [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set lane [expr {int(floor(($center - [microns [$core xMin]]) / $column))}]
    if {$lane != $bit / 8} {
      incr astray
    }
  }
  check {$astray == 0} "$astray lane pins outside the column of their lane"
  set outside 0
  foreach pattern {bcast_data* ctrl_*} {
    foreach entry [port_boxes $pattern] {
      set box [lindex $entry 1]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x < $width / 3.0 || $x > 2.0 * $width / 3.0} {
        incr outside
      }
    }
  }
  check {$outside == 0} "$outside broadcast and control pins outside the middle third"
}

# Check the macros
if {$level eq "top"} {
  puts "Macros"
  set tiles [dict create]
  set rams [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "kpm_tile" && [regexp {u_tile([0-7])$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    } elseif {$master eq "fakeram7_256x256" && [regexp {u_(kv|ds|qm|wm)([0-7])/} [$inst getName] -> kind index]} {
      dict set rams $kind$index $inst
    }
  }
  check {[dict size $tiles] == 8 && [dict size $rams] == 18} \
    "[dict size $tiles] tiles and [dict size $rams] memories, target 8 and 18"
  set middle [expr {[$die yCenter]}]
  for {set index 0} {$index < 8} {incr index} {
    set inst [dict get $tiles $index]
    set box [$inst getBBox]
    set south [expr {$index < 4}]
    set orient [expr {$south ? "R0" : "MX"}]
    check {[$inst getOrient] eq $orient && ($south == ([$box yMax] < $middle))} \
      "u_tile$index [$inst getOrient] in the [expr {$south ? "south" : "north"}] row, target $orient"
    if {$index % 4 != 0} {
      set gap [microns [expr {[$box xMin] - [[[dict get $tiles [expr {$index - 1}]] getBBox] xMax]}]]
      check {$gap > 0.0 && $gap <= 10.0} [format "channel west of u_tile%d %.2f um, target at most 10" $index $gap]
    }
  }
  # Keep the tile rows, their channels and edges free of cell rows
  foreach row_index {0 4} {
    set low [[[dict get $tiles $row_index] getBBox] yMin]
    set high [[[dict get $tiles $row_index] getBBox] yMax]
    set crossing 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] > $low && [$row_box yMin] < $high} {
        incr crossing
      }
    }
    check {$crossing == 0} \
      "$crossing cell rows in the tile row of u_tile$row_index to u_tile[expr {$row_index + 3}], target 0"
  }
  dict for {name inst} $rams {
    set box [$inst getBBox]
    set south [expr {[$box yMax] < $middle}]
    # The pins face west (R0 south, MX north) or, mirrored, east (MY, R180)
    set pin_box [[$inst findITerm clk] getBBox]
    set east [expr {[$pin_box xMin] + [$pin_box xMax] > [$box xMin] + [$box xMax]}]
    if {$east} {
      set orient [expr {$south ? "MY" : "R180"}]
    } else {
      set orient [expr {$south ? "R0" : "MX"}]
    }
    set want_east [expr {$name in [dict get $settings KPM_EAST_PIN_MEMORIES]}]
    set clear 1
    if {$east} {
      set side_low [$box xMax]
      set side_high [expr {[$box xMax] + 15 * $dbu}]
    } else {
      set side_low [expr {[$box xMin] - 15 * $dbu}]
      set side_high [$box xMin]
    }
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [[$other getMaster] isBlock] && [$other_box xMax] > $side_low &&
          [$other_box xMin] < $side_high && [$other_box yMax] > [$box yMin] &&
          [$other_box yMin] < [$box yMax]} {
        set clear 0
      }
    }
    set banded [expr {$south ? [$box yMin] < [$die yMin] + 20 * $dbu : [$box yMax] > [$die yMax] - 20 * $dbu}]
    check {[$inst getOrient] eq $orient && $east == $want_east && $clear && $banded} \
      "u_$name [$inst getOrient] in its band, pins [expr {$east ? "east" : "west"}] (target [expr {$want_east ? "east" : "west"}]), no macro within 15 um of its pin side"

    # Find the rows beside the clock pin and in the band gap
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set beside 0
    set gap_rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$east} {
        set near [expr {[$row_box xMin] >= [$box xMax] && [$row_box xMin] <= [$box xMax] + 3 * $dbu}]
      } else {
        set near [expr {[$row_box xMax] <= [$box xMin] && [$row_box xMax] >= [$box xMin] - 3 * $dbu}]
      }
      if {$near && [$row_box yMin] <= $pin_y + 3 * $dbu && [$row_box yMax] >= $pin_y - 3 * $dbu &&
          [$row_box dx] >= 10 * $dbu} {
        incr beside
      }
      set gap_low [expr {$south ? [$box yMax] : [$box yMin] - 12 * $dbu}]
      set gap_high [expr {$south ? [$box yMax] + 12 * $dbu : [$box yMin]}]
      if {[$row_box yMin] >= $gap_low && [$row_box yMax] <= $gap_high &&
          [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] - 10 * $dbu} {
        incr gap_rows
      }
    }
    check {$beside >= 4 && $gap_rows >= 4} \
      "u_$name has $beside rows within 3 um of its clock pin on the pin side and $gap_rows in its band gap, target 4 each"
    if {[string match kv* $name]} {
      set tile_box [[dict get $tiles [string index $name 2]] getBBox]
      check {[$box xMin] >= [$tile_box xMin] && [$box xMax] <= [$tile_box xMax]} \
        "u_$name directly outside u_tile[string index $name 2]"
    }
  }
}

# Check the scan chains
# The chains are stitched at global placement, so a floorplan database
# (KPM_CHECK_SCAN=0) has none to check.
if {[info exists ::env(KPM_CHECK_SCAN)] && !$::env(KPM_CHECK_SCAN)} {
  puts "Scan: not checked, the database is not yet placed"
} else {
  puts "Scan"
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match *_reset_sync/* [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  check {[llength $plain] == 0} "[llength $plain] flops without scan outside the reset synchronizers"
  set off_enable 0
  foreach inst $flops {
    if {[lindex [source_of [[$inst findITerm SE] getNet]] 0] ne $scan_enable} {
      incr off_enable
    }
  }
  check {$off_enable == 0} "$off_enable scan flops with their enable off scan_en"
  set chains [lsort -integer [lmap name [lmap entry [port_boxes scan_out*] {lindex $entry 0}] {
    regsub {.*\[([0-9]+)\]} $name {\1}
  }]]
  set seen [dict create]
  set lengths {}
  foreach chain [lsort -unique $chains] {
    lassign [trace_chain $chain] members tiles state
    set clocks [lsort -unique [lmap inst $members {clock_port [[$inst findITerm CLK] getNet]}]]
    check {$state eq "closed" && [llength $clocks] <= 1} \
      "chain $chain: [llength $members] flops, $tiles tiles, $state from scan_in, clocks $clocks"
    foreach inst $members {
      dict incr seen [$inst getName]
    }
    lappend lengths [llength $members]
  }
  set twice [llength [lmap {name count} $seen {expr {$count > 1 ? $name : [continue]}}]]
  check {[dict size $seen] == [llength $flops] && $twice == 0} \
    "[dict size $seen] of [llength $flops] scan flops on a chain, $twice on two"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
