# Final report preparation

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the power grid analysis
# (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect the supply pins of every cell
# The rules are given again here, since cells added by the tree and by
# repair, and a database read back from DEF, carry no supply connection.
# global_connect skips cells marked do-not-touch (ODB-0383), such as the
# top's memory and tile clock buffers, which run k's sign-off found on no
# supply net. Repair is over here, so the marks are cleared first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
