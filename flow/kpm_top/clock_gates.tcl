# Top, before the clock tree: one clock gate for each compact group of
# its registers

# A clock gate roots a subtree of its own, and the tree builder meets the
# deepest subtree when it balances the tree. At run m2's tree the feeder's
# gates each drove about 258 registers over up to 179 x 52 um (a word
# group in the south band), and the bias and weight gates' registers ran
# from the south band across a tile row into the spine (70 x 124 um); the
# gated registers arrived last, up to 946 ps at SS against 766 ps for the
# earliest free-running ones (runs/top_rebuild.rst, runs m to m3).
#
# Each gate whose registers span more than KPM_CLOCK_GATE_SPAN um, or lie
# on both sides of a tile row, is cloned: its registers are cut first by
# region (south band, spine, north band), then in halves along the longer
# side until each part spans at most KPM_CLOCK_GATE_SPAN um. Every clone is
# the same cell on the same clock, enable and test-enable nets, so each
# register sees the same gated clock as before; it stands at the centre of
# its part, and its output net carries that part's clock pins.
#
# KPM_CLOCK_GATE_SPAN  largest span of one gate's registers, um
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set span_limit [expr {round($::env(KPM_CLOCK_GATE_SPAN) * $micron)}]

set tile_low ""
set tile_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kpm_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {$tile_low eq "" || [$box yMin] < $tile_low} {
    set tile_low [$box yMin]
  }
  if {$tile_high eq "" || [$box yMax] > $tile_high} {
    set tile_high [$box yMax]
  }
}

# Centre of an instance
proc kpm_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of clock pins in halves along the longer side of their box
# until each part spans at most the limit
proc kpm_cut {iterms limit} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [kpm_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || max($dx, $dy) <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [kpm_centre [$iterm getInst]] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $pair 1]
  }
  foreach pair [lrange $keyed $half end] {
    lappend high [lindex $pair 1]
  }
  return [concat [kpm_cut $low $limit] [kpm_cut $high $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set cloned 0
set parts_total 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  # The gate's clock pins by region
  set regions [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [kpm_centre [$iterm getInst]] x y
    if {$y < $tile_low} {
      set region south
    } elseif {$y > $tile_high} {
      set region north
    } else {
      set region spine
    }
    dict lappend regions $region $iterm
  }
  set parts {}
  dict for {region iterms} $regions {
    lappend parts {*}[kpm_cut $iterms $span_limit]
  }
  incr parts_total [llength $parts]
  if {[llength $parts] < 2} {
    continue
  }
  # The first part stays with the gate, each other part gets a clone
  set index 0
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [kpm_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    if {$index == 0} {
      set target $gate
    } else {
      # A flat name: the gate's path with its separators as underscores
      regsub -all {[][\\/.]+} [$gate getName] _ stem
      set stem [string trim $stem _]
      set name "${stem}_part$index"
      set target [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set part_net [odb::dbNet_create $block "${stem}_gclk_part$index"]
      $part_net setSigType CLOCK
      [$target findITerm GCLK] connect $part_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
      incr cloned
    }
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gates: [llength $gates] gates, $cloned clones, [expr {[llength $gates] + $cloned}] gated groups of at most $::env(KPM_CLOCK_GATE_SPAN) um"
detailed_placement
