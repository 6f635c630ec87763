# Extraction of the routed top for its ECO, in a session of its own

# extract_parasitics drops the router's patch rectangles from the
# database in memory, so the ECO (flow/scripts/eco_top.tcl) reads the
# routed database afresh in its own session and times it with this SPEF.
#
# KPM_ECO_SOURCE          results folder of the routed top (6_final.odb)
source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(RESULTS_DIR)
file mkdir $eco_dir
read_db $::env(KPM_ECO_SOURCE)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/eco.spef.tmp
file rename -force $eco_dir/eco.spef.tmp $eco_dir/eco.spef
puts "ECO extraction: $eco_dir/eco.spef"
