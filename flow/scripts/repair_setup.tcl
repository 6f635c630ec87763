# Setup repair after global placement

# Repair setup at both corners before legalization, so that the detailed
# placement that follows in this stage legalizes the new and resized cells.
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
global_connect
