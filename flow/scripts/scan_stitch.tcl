# Scan chain stitching

# The scan flops are split by x into chains of equal length. A chain
# runs as a snake of columns, down the first and up the next, so that both
# of its ends lie near the pin edge. A buffer drives each chain from its
# scan_in port and each scan_out port from its last flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(KPM_SCAN_CHAINS)
set column_width [expr {4.0 * $dbu}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flops with their positions
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "Scan stitch: $total scan flops for $chain_count chains"
}

# Make a buffer beside a port and return its instance
proc place_port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Order each chain as a snake of columns
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set group [lrange $flops $first $last]
  set span [expr {[lindex $group end 0] - [lindex $group 0 0]}]
  set columns [expr {max(2, 2 * int(round($span / (2.0 * $column_width))))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $group [expr {$column * [llength $group] / $columns}] \
      [expr {($column + 1) * [llength $group] / $columns - 1}]]
    if {$column % 2 == 0} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -increasing -index 1 $part]
    }
    lappend order {*}$part
  }

  # Drive the chain from its scan_in port
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $in_net
  }
  set head [place_port_buffer $block $buffer_master "scan_in_buffer_$chain" $in_port]
  [$head findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$head findITerm Y] connect $previous

  # Thread the flops, each scan input from the previous output
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }

  # Detach scan_out from its tie and drive it from the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_tail"]
  $out_port connect $out_net
  set tail [place_port_buffer $block $buffer_master "scan_out_buffer_$chain" $out_port]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $out_net
  lappend chain_lengths [llength $order]
}

# Remove the ties and buffers that drove scan_out before
eliminate_dead_logic

# Put the new buffers, and those of timing-driven placement, on the supplies
global_connect

puts "Scan stitch: $total flops in $chain_count chains of $chain_lengths"
