# Scan chains threaded by clock leaf

# The chains were threaded after global placement by location alone, so a
# chain steps back and forth between gated and free-running registers that
# lie side by side, and each step is a shift path across two leaves' skew.
# With the tree built, each chain keeps its flops, head and tail, and is
# threaded again leaf by leaf.
set block [ord::get_db_block]

proc kpm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc kpm_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc kpm_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc kpm_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc kpm_is_scan_output {iterm} {
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "QN"}]
}

set threaded 0
set chains 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }

  # Walk back from the port to the chain's head
  # Buffers between two flops of the chain go with the old order; those
  # ahead of the first flop (the scan_in buffer, a tile's output) stay.
  set net [$port getNet]
  set flops {}
  set spare {}
  while {1} {
    set driver [kpm_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[kpm_is_scan_output $driver]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[llength $flops] == 0 && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[kpm_is_buffer $inst]} {
      set ahead [[$inst findITerm A] getNet]
      set buffers [list $inst]
      while {1} {
        set upstream [kpm_driver $ahead]
        if {$upstream eq "" || ![kpm_is_buffer [$upstream getInst]]} {
          break
        }
        lappend buffers [$upstream getInst]
        set ahead [[[$upstream getInst] findITerm A] getNet]
      }
      set upstream [kpm_driver $ahead]
      if {$upstream eq "" || ![kpm_is_scan_output $upstream]} {
        break
      }
      lappend spare {*}$buffers
      set net $ahead
    } else {
      break
    }
  }
  set head $net
  if {[llength $flops] < 3} {
    continue
  }
  incr chains

  # Group the flops by clock leaf, the tail aside
  set tail [lindex $flops 0]
  set leaves [dict create]
  foreach flop [lrange $flops 1 end] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres [dict create]
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [kpm_centre $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # Order the leaves and their flops by nearest neighbour from the head
  set head_driver [kpm_driver $head]
  if {$head_driver ne ""} {
    set position [kpm_centre [$head_driver getInst]]
  } else {
    set position [kpm_centre [lindex $flops end]]
  }
  set order {}
  set left [dict keys $leaves]
  while {[llength $left] > 0} {
    set best [lindex $left 0]
    foreach leaf $left {
      if {[kpm_distance [dict get $centres $leaf] $position] < [kpm_distance [dict get $centres $best] $position]} {
        set best $leaf
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    set members [dict get $leaves $best]
    while {[llength $members] > 0} {
      set nearest 0
      for {set index 1} {$index < [llength $members]} {incr index} {
        if {[kpm_distance [kpm_centre [lindex $members $index]] $position] < \
            [kpm_distance [kpm_centre [lindex $members $nearest]] $position]} {
          set nearest $index
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $flop
      set position [kpm_centre $flop]
    }
  }
  lappend order $tail

  # Thread the chain again
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Remove the old shift buffers that now drive nothing
  foreach buffer $spare {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  incr threaded [llength $order]
  puts "Scan order: chain $chain, [llength $order] flops in [dict size $leaves] leaves"
}
if {$chains == 0} {
  error "Scan order: no chain found"
}
puts "Scan order: $threaded flops in $chains chains threaded by clock leaf"
