# Tile flow settings

export PLATFORM = asap7
export DESIGN_NAME = kpm_tile
export DESIGN_NICKNAME = kpm_tile

# Constraints
export SDC_FILE = $(KPM_ROOT)/constraints/kpm_tile.flow.sdc
export KPM_CONSTRAINTS = $(KPM_ROOT)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export VERILOG_FILES = $(addprefix $(KPM_ROOT)/rtl/, \
	kpm_pkg.sv kpm_icg.sv kpm_exp_table.sv kpm_lane.sv kpm_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Floorplan
export PRE_FLOORPLAN_TCL = $(KPM_ROOT)/flow/kpm_tile/outline.tcl
export FOOTPRINT_TCL = $(KPM_ROOT)/flow/kpm_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(KPM_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(KPM_ROOT)/flow/kpm_tile/pdn.tcl
export KPM_UTILIZATION = 0.62
export KPM_ASPECT = 2.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(KPM_ROOT)/flow/scripts/scan_stitch.tcl
export KPM_SCAN_CHAINS = core_clk:0,1,2,3
export POST_RESIZE_TCL = $(KPM_ROOT)/flow/scripts/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(KPM_ROOT)/flow/scripts/report_place.tcl
export KPM_ACC_PATTERN = *.u_lane/acc[*
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(KPM_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(KPM_ROOT)/flow/scripts/cts_post.tcl
export KPM_SDC = $(KPM_ROOT)/constraints/kpm_tile.flow.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS = 1

# Views
# The timing model is written for the edge that the top gives the clock
# pin: KPM_TILE_CLOCK_BUFFER beside the pin (flow/kpm_top/cts_post.tcl,
# which must name the same cell) into the pin's 7.9 fF and a short wire,
# from a tree slew of 40 ps at its input (flow/scripts/write_views.tcl).
export KPM_TILE_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export KPM_TILE_CLOCK_LOAD = 10
export KPM_TILE_CLOCK_INPUT_SLEW = 40
