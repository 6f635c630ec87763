# Tile, scan shift mode

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls asserted
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set tile_inputs [get_ports {rst_n lane_data[*] bcast_data[*] ctrl_* rmax_data[*] scan_in[*]}]
set tile_outputs [get_ports {red_max[*] red_idx[*] red_sum[*] res_data[*] res_valid scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $tile_outputs

# spine interface and chain ends, half a period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 5000 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
