# Scan flop swap

# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with
# its scan enable on scan_en. Flops with an asynchronous reset have no scan
# twin in the library and are left as they are.
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap the flops
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  if {![string match DFFHQN* [$master getName]] || $scan_master eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  # Rebuild the flop on the scan master under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

# Read the constraints again
# An exception that names a replaced flop loses it, and would be written
# out with an empty list. The synthesis copy names the flops, which keep
# their names, so reading it into a cleared timer restores every exception.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

puts "Scan swap: $swapped flops replaced, [llength $kept] left without scan"
foreach name $kept {
  puts "  no scan twin: $name"
}
