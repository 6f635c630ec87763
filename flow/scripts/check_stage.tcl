# Stage gate

# Reads a placed database with one mode's constraints and stops with an
# error on an unconstrained endpoint, a constraint that matches nothing, a
# macro that is not legally placed or an unconnected supply pin.
source $::env(SCRIPTS_DIR)/util.tcl
set stage_file $::env(KPM_CHECK_ODB)
set sdc $::env(KPM_CHECK_SDC)
set failures 0

proc fail {text} {
  upvar 1 failures failures
  puts "FAIL $text"
  incr failures
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $stage_file
set block [ord::get_db_block]
puts "Checking [file tail $stage_file] of [$block getName] with [file tail $sdc]"

# Read the mode and look for names that match nothing
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    fail "[file tail $sdc]: $line"
    incr unmatched
  }
}
if {$unmatched == 0} {
  puts "[file tail $sdc]: every name matches"
}

# Look for endpoints and ports without constraints
if {$::env(KPM_CHECK_ENDPOINTS)} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::redirectStringEnd]]
  if {$messages ne ""} {
    fail "[file tail $sdc]: check_setup\n$messages"
  } else {
    puts "[file tail $sdc]: every endpoint is constrained"
  }
} else {
  puts "[file tail $sdc]: endpoints not checked in this mode"
}

# Check the macros: fixed, inside the die, on the grid, apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# Check that every supply pin is on its net and the grid holds together
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all are not on a supply net"
}
# Before detailed placement the cells are off the rows, so only the grid's
# own shapes are traced then.
set legal $::env(KPM_CHECK_LEGAL)
if {$legal} {
  if {[catch {check_placement} message]} {
    fail "placement: $message"
  }
}
foreach net {VDD VSS} {
  set scope [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$scope} message]} {
    fail "$net grid: $message"
  }
}

if {$failures > 0} {
  puts "Stage gate: $failures failures"
  exit 1
}
puts "Stage gate: passed"
