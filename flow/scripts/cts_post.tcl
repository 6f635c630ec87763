# Timing repair after the clock tree

# Join the memories to the register tree
# Each memory clock pin goes on the leaf net of the clock buffer nearest to
# it, so that it is clocked with the registers that read it.
if {[info exists ::kpm_detached] && [llength $::kpm_detached] > 0} {
  set block [ord::get_db_block]
  foreach entry $::kpm_detached {
    lassign $entry clock_pin root_name
    set box [[$clock_pin getInst] getBBox]
    set x [expr {[$box xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match *clkbuf* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [$output getNet]
      }
    }
    if {$best eq ""} {
      $clock_pin connect [$block findNet $root_name]
      puts "Memory [[$clock_pin getInst] getName] rejoined at the clock root"
    } else {
      $clock_pin connect $best
    }
  }
  puts "Joined [llength $::kpm_detached] memory clock pins to the register tree"
}

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree does.
set ::clock_tree_built 1
read_sdc $::env(KPM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
