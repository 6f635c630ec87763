# Top power grid

# Connect the supply pins of cells, tiles and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails in the spine and M9 straps over the die
# The rails reach M9 through stacks two cuts wide, to spare the spine's
# routing on M3 to M7. M8 runs only over the macros: over the spine it
# would run beside the rails and cross none of them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -max_columns 2

# Reach the tiles' M6 pins with sparse M7 straps
# M7 is the one layer that crosses a tile, and it carries the lane memory
# buses, so each tile gets a pair of straps every 43.2 um. The cut pitches
# keep the V6 and V8 cuts apart as the rule deck wants.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells kpm_tile
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.544 -pitch 43.2 -offset 10.8
add_pdn_stripe -grid tile -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# Reach the memories' M4 rails with short M5 straps
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid ram -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M8}
add_pdn_connect -grid ram -layers {M8 M9} -cut_pitch 0.114
