# Timing repair after the clock tree

# Keep the memory clock buffers as the tree left them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match memory_clock_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree does.
set ::clock_tree_built 1
read_sdc $::env(KPM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the nets that the clock tree step stretched, then setup and hold
# cts_pre.tcl moves each clock gate to the centre of its registers after
# placement's repair, and the enable net then reaches it unbuffered: the
# top's first tree of run d left 910 ps of slew on the enable of
# u_feeder/g_word[3].u_word_gate, whose setup then missed by 66 ps.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
