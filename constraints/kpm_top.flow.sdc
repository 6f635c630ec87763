# Top, flow constraints

# Start from the functional mode and free the test controls, so that one
# pass of placement and repair also sees the scan shift paths.
source $::env(KPM_CONSTRAINTS)/kpm_top.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# test controls at the shift mode's budget
# Both are static in the functional mode and timed at the shift period in
# the shift mode, where they have 5 ns. A negative input delay gives them
# those 5 ns here, so that repair builds no functional-speed tree for them.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max -4000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# core scan inputs: a hold margin for the flow
# In trial n22, scan_in[3] ran straight into u_tile0's scan input with no
# register of the top between, and the routed path read 16.7 ps less hold
# than its global route had (+10.0 ps there, -6.7 ps at sign-off); the
# ECO, which only swaps cells, could not mend it. The flow repairs the
# paths from the four core scan inputs 20 ps early; sign-off keeps the
# specification's budget of 0.
set_input_delay {*}$core_outside -min -20 $core_scan_inputs
