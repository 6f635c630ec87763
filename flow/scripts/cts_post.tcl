# Timing repair after the clock tree

# Join the memories to the register tree
# Each memory clock pin goes on the output net of the nearest clock buffer
# that no clock gate feeds, so that it is clocked with the free-running
# registers that read it.
proc kpm_ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [[$input getNet] getBTerms]] > 0}]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc kpm_join_memory_clocks {entries} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match *clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![kpm_ungated $inst]} {
      continue
    }
    lappend buffers $inst
  }
  foreach entry $entries {
    lassign $entry clock_pin root_name
    set box [[$clock_pin getInst] getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach inst $buffers {
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [[$inst findITerm Y] getNet]
      }
    }
    if {$best eq ""} {
      $clock_pin connect [$block findNet $root_name]
      puts "Memory [[$clock_pin getInst] getName] rejoined at the clock root"
    } else {
      $clock_pin connect $best
    }
  }
  puts "Joined [llength $entries] memory clock pins to [llength $buffers] free-running clock buffers"
}

if {[info exists ::kpm_detached] && [llength $::kpm_detached] > 0} {
  kpm_join_memory_clocks $::kpm_detached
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
