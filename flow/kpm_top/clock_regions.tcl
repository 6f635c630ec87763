# Top, before the clock tree: one root buffer for each region of sinks

# The top's registers lie in three regions: the spine between the two tile
# rows, and the south and north memory bands (the memories' pin-side rows
# and the band gaps), where the memories' clock buffers and the registers
# next to their pins stand. Built as one tree over the whole die, the
# tree's upper levels sit in the spine and the tile rows, and each band
# leaf hangs on a branch that crosses a tile row: at SS on placement
# parasitics (clock wires estimated on M5, as the tree builder does), the
# register-tree leaves of run k drove their clusters at 683 to 807 ps
# (mean 755 ps) in the south band and 673 to 793 ps (mean 748 ps) in the
# north band, against 648 to 714 ps (mean 680 ps) in the spine. Split so
# (run m), the band means came within 34 ps of the spine's, but the tree
# builder delayed all three roots by about 125 ps to meet the tiles
# (runs/top_rebuild.rst).
#
# Each region gets a root buffer of its own at its centre, and every sink
# of the clock's root net in that region (register, clock gate, memory
# clock buffer) moves to it. The tree builder then builds one tree in each
# region, over that region's own outline, and balances the three roots
# against each other and against the tiles' clock pins, which stay on the
# root net, by their insertion delays.
#
# With KPM_CLOCK_REGION_COLUMNS above 1, each region is cut further into
# that many columns of equal width (with 4, one column for each tile
# column: the cuts fall within 4 um of the channels' middles).
#
# KPM_CLOCK_REGIONS        clock port whose root net is split, e.g. core_clk
# KPM_CLOCK_REGION_BUFFER  cell of the region root buffers
# KPM_CLOCK_REGION_COLUMNS columns a region (default 1)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(KPM_CLOCK_REGIONS)]
if {$port eq "NULL"} {
  error "Clock regions: no port $::env(KPM_CLOCK_REGIONS)"
}
set root [$port getNet]
set buffer_master [[ord::get_db] findMaster $::env(KPM_CLOCK_REGION_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "Clock regions: no cell $::env(KPM_CLOCK_REGION_BUFFER)"
}

# The regions' limits in y: the tile rows' outer edges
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
if {$tile_low eq ""} {
  error "Clock regions: no tiles"
}
set die [$block getDieArea]
set x_mid [expr {([$die xMin] + [$die xMax]) / 2}]
set columns 1
if {[env_var_exists_and_non_empty KPM_CLOCK_REGION_COLUMNS]} {
  set columns $::env(KPM_CLOCK_REGION_COLUMNS)
}
set column_width [expr {double([$die dx]) / $columns}]
set y_mid [expr {([$die yMin] + [$die yMax]) / 2}]

# Sort the root net's sinks into the regions by their centres
set sinks [dict create]
set box_low [dict create]
set box_high [dict create]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "kpm_tile"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $tile_low} {
    set region south
  } elseif {$y > $tile_high} {
    set region north
  } else {
    set region spine
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column [expr {min($columns - 1, int(($x - [$die xMin]) / $column_width))}]
  if {$columns > 1} {
    append region _$column
  }
  dict lappend sinks $region $iterm
}

# One root buffer a region, at the die's middle in x: the spine's at its
# sinks' mean height, each band's in its band gap, 5 um from the tile row
# (the bands' middles are memories), then the sinks move to its net
set buffered 0
dict for {region iterms} $sinks {
  if {[llength $iterms] == 0} {
    continue
  }
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set y [expr {$sum_y / [llength $iterms]}]
  if {[string match south* $region]} {
    set y [expr {$tile_low - 5 * $micron}]
  } elseif {[string match north* $region]} {
    set y [expr {$tile_high + 5 * $micron}]
  }
  set x $x_mid
  if {[regexp {_([0-9]+)$} $region -> column]} {
    set x [expr {round([$die xMin] + ($column + 0.5) * $column_width)}]
  }
  set name clock_region_$region
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock region %s: %d sinks, root buffer at (%.1f, %.1f) um" $region [llength $iterms] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr buffered
}
if {$buffered != 3 * $columns} {
  error "Clock regions: $buffered regions with sinks, expected [expr {3 * $columns}]"
}
detailed_placement
