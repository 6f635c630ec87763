# Tile, flow constraints

# Start from the functional mode and free the test controls, so that one
# pass of placement and repair also sees the scan shift paths.
source $::env(KPM_CONSTRAINTS)/kpm_tile.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# test controls at the shift mode's budget
# Both are static in the functional mode and timed at the shift period in
# the shift mode, where they have 5 ns. A negative input delay gives them
# those 5 ns here, so that repair builds no functional-speed tree for them.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max -4000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
