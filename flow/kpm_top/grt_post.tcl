# Global routing close-out

# Repair the slew that the timing repair left
# The flow repairs slew before its timing repair, whose hold cells
# (HB4xp67, the weakest drive) then stand at the driver's end of a net and
# drive the whole wire. In trial n21 such cells at the north edge of the
# south tile row drove 70 to 80 um across a tile: 388 to 423 ps at SS
# after routing, against the limit of 320 ps, where the global route's
# estimate with the platform's wire values had read 217 to 242 ps. With
# the wire values of flow/kpm_top/grt.tcl, slew is repaired again here at
# the flow's margin, then setup, then hold, whose new cells get one more
# slew repair. The guides are written again, since the flow wrote them
# before this hook.
proc kpm_grt_repair {what} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$what eq "slew"} {
    repair_design_helper
  } else {
    repair_timing_helper -$what
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
kpm_grt_repair slew
report_worst_slack -max
kpm_grt_repair setup
kpm_grt_repair hold
kpm_grt_repair slew
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

# Check that no guide uses M8
# M8 is in the router's layer range at no capacity only to keep M7 open
# over the tiles, so a guide on it is an error.
set block [ord::get_db_block]
set m8 [[$block getTech] findLayer M8]
set on_m8 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m8} {
      incr on_m8
    }
  }
}
if {$on_m8 > 0} {
  error "Global route: $on_m8 guides on M8"
}
puts "Global route: no guide on M8"

# Give the detailed router the top's own layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
