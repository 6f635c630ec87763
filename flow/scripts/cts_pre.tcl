# Clock tree preparation

# Estimate clock wires on M5
# The platform's default estimate (51 ohm/um) is about three times the
# resistance of the M5 and M6 wires that the clock routes on, and makes the
# tree builder add levels that the routed tree does not need.
# KPM_CLOCK_WIRE_LAYER names another layer for a trial.
if {[info exists ::env(KPM_CLOCK_WIRE_LAYER)] && $::env(KPM_CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(KPM_CLOCK_WIRE_LAYER)
} else {
  set_wire_rc -clock -layer M5
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Stand each clock gate beside the registers that it gates
# The tree builder roots a gated branch at its gate, so a gate left where
# its enable logic pulled it hangs a long wire on the branch.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Clock gates placed at the center of their registers: $moved"

# Give each memory clock pin a buffer of its own
# The buffer stands in the memory's pin-side rows, beside its clock pin, and
# its input is a sink of the register tree. The memory is then clocked with
# the registers that write and read it, and its pin wire loads no leaf of
# the tree. After the tree the buffer is kept from repair, which would
# size or remove it. Left on the tree as a macro, the memory would be balanced to the
# tiles' insertion delay and clocked about 200 ps early.
# A level without memories (the tile) names no buffer.
set halo [expr {round(1.5 * $micron)}]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  if {$buffered == 0} {
    set buffer_master [[ord::get_db] findMaster $::env(KPM_MEMORY_CLOCK_BUFFER)]
    if {$buffer_master eq "NULL"} {
      error "Memory clock buffers: no cell $::env(KPM_MEMORY_CLOCK_BUFFER)"
    }
    set buffer_width [$buffer_master getWidth]
  }
  set clock_pin [$inst findITerm clk]
  set root [$clock_pin getNet]
  if {$root eq "NULL"} {
    continue
  }
  regexp {^u_(kv|ds|qm|wm)([0-7])/} [$inst getName] -> kind index
  set name memory_clock_$kind$index
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root
  set pin_box [$clock_pin getBBox]
  set box [$inst getBBox]
  if {[$pin_box xMin] + [$pin_box xMax] > [$box xMin] + [$box xMax]} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - $buffer_width}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Memory clock buffers placed: $buffered"

# Legalize the moved cells
detailed_placement
