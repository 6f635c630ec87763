# Clock tree preparation

# Estimate clock wires on M5
# The platform's default estimate (51 ohm/um) is about three times the
# resistance of the M5 and M6 wires that the clock routes on, and makes the
# tree builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# Take the memories off the tree
# The tree builder puts memories and hardened blocks on one macro tree and
# clocks the memories well before the registers. Their clock pins are
# joined again after the tree, at the nearest register-tree buffer.
if {[info exists ::env(KPM_DETACH_CLOCK_MASTERS)]} {
  set ::kpm_detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(KPM_DETACH_CLOCK_MASTERS)} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::kpm_detached [list $clock_pin [$net getName]]
    $clock_pin disconnect
  }
  puts "Detached [llength $::kpm_detached] memory clock pins"
}
