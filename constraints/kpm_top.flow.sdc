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
# Sign-off times these hold paths in the shift mode, whose mean clock
# arrival, which the port budget counts from, lies about 52 ps earlier at
# FF than with test_mode free as here: registers behind clock gates whose
# test enable the mode holds at 1 leave the mean. In trial n22 the flow,
# repairing 20 ps early, saw scan_in[3] into u_tile0 at +18.1 ps and
# sign-off at -6.7 ps. The flow therefore repairs these paths 60 ps
# early, the 52 ps and the hold uncertainty; sign-off keeps the
# specification's budget of 0.
set_input_delay {*}$core_outside -min -60 $core_scan_inputs
