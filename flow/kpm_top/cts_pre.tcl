# Top, before the clock tree: the common preparation (clock gates beside
# their registers, a buffer at each memory clock pin), then a clock gate
# for each compact group of registers where KPM_CLOCK_GATE_SPAN is set, and
# a root buffer for each region of sinks where KPM_CLOCK_REGIONS names the
# clock port
source $::env(KPM_ROOT)/flow/scripts/cts_pre.tcl
if {[env_var_exists_and_non_empty KPM_CLOCK_GATE_SPAN]} {
  source $::env(KPM_ROOT)/flow/kpm_top/clock_gates.tcl
}
if {[env_var_exists_and_non_empty KPM_CLOCK_REGIONS]} {
  source $::env(KPM_ROOT)/flow/kpm_top/clock_regions.tcl
}
# With KPM_TILE_CLOCK_BEFORE_TREE, the tiles' clock buffers stand before
# the tree, so that the tree builder balances each tile through its buffer
if {[env_var_exists_and_non_empty KPM_TILE_CLOCK_BEFORE_TREE]} {
  source $::env(KPM_ROOT)/flow/kpm_top/tile_clock.tcl
  # The tree builder connects each buffer's input to a leaf: kept from
  # repair only after the tree (cts_post.tcl)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match tile_clock_*_buffer [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  detailed_placement
}
