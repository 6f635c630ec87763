# Netlist from a placed database

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "Scan netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(SCAN_NETLIST)"
