# Faulty tile floorplan

# Usage: openroad -exit tests/cases/bad_tile_floorplan.tcl
# Writes a copy of the placed tile with lane_data[0] moved to the west
# edge and one scan flop taken off its chain. scripts/check_floorplan.tcl
# must fail on it.
set root [file normalize [file join [file dirname [info script]] ../..]]
set results $root/build/flow/results/asap7/kpm_tile/base
read_db $results/3_place.odb
set block [ord::get_db_block]

# Move a lane pin to the west edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {lane_data[0]} -layer M4 \
  -location [list 0.12 [expr {[$die yCenter] / double($dbu)}]] -pin_size {0.24 0.024}

# Break a chain at its first flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "Took [$inst getName] off its chain"
    break
  }
}

file mkdir $root/build/flow/bad
write_db $root/build/flow/bad/3_place.odb
