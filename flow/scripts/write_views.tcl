# Tile views for the top

# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded, every view takes the slow clock-to-output, which
# hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source_odb $::env(RESULTS_DIR)/$::env(KPM_VIEW_SOURCE)
read_db $source_odb
puts "Writing the $corner view of [file tail $source_odb]"

# Read the flow constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from it,
# which would make the top read hold about 25 ps better than it is.
# With a built tree the port budgets count from the mean clock arrival.
set routed [expr {[file rootname $::env(KPM_VIEW_SOURCE)] ne "3_place"}]
if {$routed} {
  set ::clock_tree_built 1
}
rename set_driving_cell kpm_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename kpm_set_driving_cell set_driving_cell

# Take the extracted wires of a routed tile, else estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Write the timing model and, once, the abstract
write_timing_model -scene $corner -library_name kpm_tile_$corner -cell_name kpm_tile \
  $::env(RESULTS_DIR)/kpm_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/kpm_tile.lef

  # Leave M6 out of the obstructions
  # The global router blocks the layer above a block's highest obstruction,
  # which would close M7, the one layer on which the memory buses cross a
  # tile row. The top places an M6 routing obstruction of its own over each
  # tile (flow/kpm_top/macros.tcl), and the M6 supply pins stay in the view.
  set channel [open $::env(RESULTS_DIR)/kpm_tile.lef]
  set text [read $channel]
  close $channel
  set count [regsub {\n    LAYER M6 ;\n     RECT [^\n]*} $text {} text]
  if {$count != 1} {
    error "write_views: found $count M6 obstructions in the abstract, expected 1"
  }
  set channel [open $::env(RESULTS_DIR)/kpm_tile.lef w]
  puts -nonewline $channel $text
  close $channel
}
