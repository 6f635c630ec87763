# Routed design report

# Reads the final database with its extracted parasitics and writes the
# same figures as the placement report, into kpm_final.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::env(KPM_SPEF) $::env(RESULTS_DIR)/6_final.spef
set ::env(KPM_REPORT_NAME) kpm_final.rpt
source $::env(KPM_ROOT)/flow/scripts/report_place.tcl
