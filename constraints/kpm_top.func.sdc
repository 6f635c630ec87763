# Top, functional mode

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# port drivers and loads
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# vision NoC port
source /opt/signoff/sdc.tcl
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1150 $stream_inputs
set_input_delay {*}$fabric_outside -min 0 $stream_inputs
set_output_delay {*}$fabric_outside -max 1250 $stream_outputs
set_output_delay {*}$fabric_outside -min 0 $stream_outputs

# scan chain ends, half a period each side
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 1250 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[4]}]

# resets
# Both resets are asynchronous and enter only reset synchronizers, so
# they are bound to one core period from the pin and have no hold check.
# Each is given to its own clock at the pin, which the bound overrides.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock crossings
# Every path between the clocks ends on the first stage of a two-stage
# synchronizer or starts at the storage of one of the two FIFOs, whose
# entries are read only after their Gray pointer has passed the
# synchronizer. Each is bound to one core period and has no hold check.
# The synchronizers are listed by the clock that samples them, so that the
# synchronous reset of a first stage keeps its own checks.
set core_sync_inputs [get_pins -hierarchical {
  u_axis_in/u_hold_sync/first*/D
  u_axis_in/u_fifo/u_write_pointer_sync/first*/D
  u_axis_out/u_fifo/u_read_pointer_sync/first*/D
}]
set fabric_sync_inputs [get_pins -hierarchical {
  u_axis_in/u_request_sync/first*/D
  u_axis_in/u_up_sync/first*/D
  u_axis_in/u_fifo/u_read_pointer_sync/first*/D
  u_axis_out/u_fifo/u_write_pointer_sync/first*/D
}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks fabric_clk] -to $core_sync_inputs
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $fabric_sync_inputs
set fifo_input_storage [get_cells -hierarchical u_axis_in/u_fifo/memory*]
set fifo_output_storage [get_cells -hierarchical u_axis_out/u_fifo/memory*]
set_max_delay 1000 -ignore_clock_latency -from $fifo_input_storage -to [get_clocks core_clk]
set_false_path -hold -from $fifo_input_storage -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from $fifo_output_storage -to [get_clocks fabric_clk]
set_false_path -hold -from $fifo_output_storage -to [get_clocks fabric_clk]

# input pair to the state and weight memories
# A pair is loaded at the edge that ends its second beat, and a memory
# samples it three edges later, through the sequencer's command register
# and the feeder's drive register. The parser takes no beat while the
# write is pending nor in the cycle after its acknowledge, so neither pair
# register loads at the two edges between. An assertion in kpm_feeder holds
# this in the top bench (tests/equiv/pair_hold.sh, which also sees it fire
# when the parser takes a beat one cycle early). The paths get three
# cycles, and their hold check stays at the launch edge.
set pair_registers [get_cells -hierarchical {u_feeder/pair_low* u_feeder/pair_high*}]
set pair_memory_data [get_pins -hierarchical {u_ds*/u_macro/wd_in* u_wm*/u_macro/wd_in*}]
# three cycles from a pair register to a memory's write data
set_multicycle_path 3 -setup -from $pair_registers -to $pair_memory_data
# their hold check back at the launch edge
set_multicycle_path 2 -hold -from $pair_registers -to $pair_memory_data
