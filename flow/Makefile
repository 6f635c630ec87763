# Physical flow

KPM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(KPM_ROOT)/build/flow
NUM_CORES ?= 8
export KPM_ROOT

# The platform sets DONT_USE_CELLS in its own file, so the whole list is
# given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From its clock tree on, the top's hold repair may use the delay cells
# HB1xp67 to HB4xp67, which the platform's *xp* pattern bars together with
# the weak logic cells: this list names the weak cells by their families
# instead. On the placement of run n2, the tree's repair met hold with about
# 5,900 cells, nearly all HB4xp67, against 13,026 buffers without them
# (runs/top_rebuild.rst, trials t1 to t5).
TOP_DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_COMMON = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_COMMON) DONT_USE_CELLS='$(DONT_USE_CELLS)'
TILE = $(ORFS) DESIGN_CONFIG=$(KPM_ROOT)/flow/kpm_tile/config.mk
# The top reads the tile's views from the ECO'd tile, or from the placed
# tile where CI stops at placement (KPM_TILE_VARIANT=base)
KPM_TILE_VARIANT ?= eco
TOP = $(ORFS) DESIGN_CONFIG=$(KPM_ROOT)/flow/kpm_top/config.mk KPM_TILE_VARIANT=$(KPM_TILE_VARIANT)
TOP_LATE = $(ORFS_COMMON) DONT_USE_CELLS='$(TOP_DONT_USE_CELLS)' \
	DESIGN_CONFIG=$(KPM_ROOT)/flow/kpm_top/config.mk KPM_TILE_VARIANT=$(KPM_TILE_VARIANT)
TILE_RESULTS = $(WORK_HOME)/results/asap7/kpm_tile/base
TOP_RESULTS = $(WORK_HOME)/results/asap7/kpm_top/base
# The top's stages run at pinned thread counts, since their results repeat
# exactly only at a fixed count: four threads up to global route, eight in
# detailed route. Once fewer than 100 markers remain, the detailed router
# reroutes whole guide boxes of the nets at each marker; on twelve threads
# that took the top from 34 GB to 46 GB and the machine's 47 GB ended it.
TOP_CORES = 4
TOP_ROUTE_CORES = 8
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: tile-synth tile-count32 tile-floorplan tile-place tile-ci tile-abstract
.PHONY: top-synth top-floorplan top-place top-check top-floorplan-check tile-clean tile-tables top-eco-route

# Tile
tile-synth:
	$(TILE) synth

tile-count32:
	$(TILE) FLOW_VARIANT=lanes32 VERILOG_TOP_PARAMS='LANES 32' synth

tile-floorplan:
	$(TILE) floorplan

tile-place:
	$(TILE) place

# Gate the tile at global placement, as CI does
# OpenSTA leaves the registers behind a clock gate unclocked when test_mode
# holds its SE at 1, so the shift mode is checked for names only. The flow
# constraints time the same scan paths at the functional period.
TILE_GATE = $(TILE) run RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/check_stage.tcl \
	KPM_CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb KPM_CHECK_LEGAL=0

tile-ci:
	$(TILE) 3_3_place_gp
	$(TILE_GATE) KPM_CHECK_SDC=$(KPM_ROOT)/constraints/kpm_tile.func.sdc KPM_CHECK_ENDPOINTS=1 RUN_LOG_NAME_STEM=gate_func
	$(TILE_GATE) KPM_CHECK_SDC=$(KPM_ROOT)/constraints/kpm_tile.shift.sdc KPM_CHECK_ENDPOINTS=0 RUN_LOG_NAME_STEM=gate_shift
	$(TILE_GATE) KPM_CHECK_SDC=$(KPM_ROOT)/constraints/kpm_tile.flow.sdc KPM_CHECK_ENDPOINTS=1 RUN_LOG_NAME_STEM=gate_flow
	cd $(KPM_ROOT) && KPM_LEVEL=tile KPM_CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl
	cd $(KPM_ROOT) && signoff run signoff/kpm_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb

# Write the tile's views, one corner a session, from the placed tile (for
# the top's early checks) or from the routed one (for the top's layout)
TILE_VIEW_SOURCE ?= 3_place.odb

TILE_VIEW_VARIANT ?= base

tile-abstract:
	for corner in slow fast typical; do \
	  $(TILE) run FLOW_VARIANT=$(TILE_VIEW_VARIANT) CORNERS=$$corner KPM_VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
	    RUN_LOG_NAME_STEM=views_$$corner \
	    RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/write_views.tcl || exit 1; \
	done

# Top
top-synth:
	$(TOP) NUM_CORES=$(TOP_CORES) synth

top-floorplan:
	$(TOP) NUM_CORES=$(TOP_CORES) floorplan

top-place:
	$(TOP) NUM_CORES=$(TOP_CORES) place

top-check:
	cd $(KPM_ROOT) && KPM_LEVEL=top $(OPENROAD) scripts/check_floorplan.tcl

# Check the top's floorplan, then see the check fail on a faulty copy
top-floorplan-check:
	cd $(KPM_ROOT) && KPM_LEVEL=top KPM_CHECK_SCAN=0 KPM_CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl
	cd $(KPM_ROOT) && KPM_CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) tests/cases/bad_top_floorplan.tcl
	cd $(KPM_ROOT) && if KPM_LEVEL=top KPM_CHECK_SCAN=0 KPM_CHECK_ODB=build/cases/bad_top_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl; then echo "top-floorplan-check: the faulty floorplan passed"; exit 1; fi
	@echo "top-floorplan-check: the faulty floorplan failed as it must"

tile-clean:
	$(TILE) clean_synth clean_floorplan clean_place

tile-cts:
	$(TILE) cts

tile-route:
	$(TILE) route

tile-final:
	$(TILE) finish

# The tile's ECO and views are made again only when the routed tile is
# newer than them. As run targets they were made on every make tile: the
# views' files, which the top's stages read, took new dates, and the eco
# variant's second GDS merge read the views' LEFs beside its DEF and
# stopped on a second kpm_tile macro.
TILE_ECO_DIR = $(WORK_HOME)/results/asap7/kpm_tile/eco

tile-views: $(TILE_ECO_DIR)/kpm_tile_typical.lib

$(TILE_ECO_DIR)/kpm_tile_typical.lib: $(TILE_ECO_DIR)/6_final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-abstract TILE_VIEW_SOURCE=6_final.odb TILE_VIEW_VARIANT=eco

# Setup and hold tables of the tile for the hand-off views, one corner a
# session, beside the scalar models that the top's flow reads. They are
# made again when the scalar models are newer. The slow and fast models
# stand for the three, since they have no rule of their own: with the
# typical one's rule here, make views could write the models again, and
# every stage of the top would then be out of date.
KPM_TABLE_CLOCK_SCALES ?= 0.5 1 2
KPM_TABLE_DATA_SLEWS ?= 5 10 20 40 80 160 320
TILE_TABLES = $(TILE_ECO_DIR)/kpm_tile_typical.tables.lib

tile-tables: $(TILE_TABLES)

$(TILE_TABLES): $(TILE_ECO_DIR)/kpm_tile_slow.lib $(TILE_ECO_DIR)/kpm_tile_fast.lib \
  $(KPM_ROOT)/flow/scripts/write_view_tables.tcl $(KPM_ROOT)/scripts/liberty_tables.py
	for corner in slow fast typical; do \
	  $(TILE) run FLOW_VARIANT=eco CORNERS=$$corner KPM_VIEW_SOURCE=6_final.odb \
	    KPM_TABLE_CLOCK_SCALES='$(KPM_TABLE_CLOCK_SCALES)' KPM_TABLE_DATA_SLEWS='$(KPM_TABLE_DATA_SLEWS)' \
	    RUN_LOG_NAME_STEM=view_tables_$$corner \
	    RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/write_view_tables.tcl || exit 1; \
	done

top-cts:
	$(TOP_LATE) NUM_CORES=$(TOP_CORES) cts

top-route:
	$(TOP_LATE) NUM_CORES=$(TOP_CORES) grt
	$(TOP_LATE) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final:
	$(TOP_LATE) finish

# ECO on the routed top, timed with its own extraction (a session of its
# own) and the tile's table models: threshold-voltage swaps for setup,
# hold and slew, then the final report and GDS of the eco variant
# made again when the routed top, the ECO's scripts or its constraints
# are newer than the ECO's GDS
TOP_ECO_DIR = $(WORK_HOME)/results/asap7/kpm_top/eco

top-eco: $(TOP_ECO_DIR)/6_final.gds

$(TOP_ECO_DIR)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TILE_TABLES) $(KPM_ROOT)/flow/scripts/eco_extract.tcl \
  $(KPM_ROOT)/flow/scripts/eco_top.tcl $(KPM_ROOT)/flow/scripts/final_pre.tcl \
  $(KPM_ROOT)/constraints/kpm_top.func.sdc $(KPM_ROOT)/constraints/kpm_top.shift.sdc
	$(TOP_LATE) NUM_CORES=$(TOP_CORES) run FLOW_VARIANT=eco RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	  KPM_ECO_SOURCE=$(TOP_RESULTS)
	$(TOP_LATE) NUM_CORES=$(TOP_CORES) run FLOW_VARIANT=eco RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/eco_top.tcl RUN_LOG_NAME_STEM=eco_top \
	  KPM_ECO_SOURCE=$(TOP_RESULTS) KPM_ECO_SDC=$(KPM_ROOT)/constraints/kpm_top.func.sdc \
	  KPM_ECO_SHIFT_SDC=$(KPM_ROOT)/constraints/kpm_top.shift.sdc \
	  KPM_ECO_SETUP_MARGIN=5 KPM_ECO_HOLD_MARGIN=5
	$(TOP_LATE) NUM_CORES=$(TOP_CORES) FLOW_VARIANT=eco do-6_report do-gds

# Repeaters on the routed top's nets over the slew limit, routed again
# with every other cell locked, into the eco_route variant. Not part of
# the build: on the release build's routed top the detailed router
# reworked the whole die and left 598 markers after two passes (2 h 12 min).
TOP_ROUTE_ECO_DIR = $(WORK_HOME)/results/asap7/kpm_top/eco_route

top-eco-route:
	$(TOP_LATE) NUM_CORES=$(TOP_CORES) run FLOW_VARIANT=eco_route RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=eco_extract KPM_ECO_SOURCE=$(TOP_RESULTS)
	$(TOP_LATE) NUM_CORES=$(TOP_ROUTE_CORES) run FLOW_VARIANT=eco_route RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/eco_route_top.tcl \
	  RUN_LOG_NAME_STEM=eco_route KPM_ECO_SOURCE=$(TOP_RESULTS) KPM_ECO_SPEF=$(TOP_ROUTE_ECO_DIR)/eco.spef \
	  KPM_ECO_SDC=$(KPM_ROOT)/constraints/kpm_top.func.sdc KPM_ECO_REPEATER=BUFx4f_ASAP7_75t_SL

tile-report:
	$(TILE) run RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=kpm_final

top-report:
	$(TOP) run RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=kpm_final

# ECO on the routed tile: swap cells of the failing paths to SLVT, then
# write the final report and GDS of the eco variant
tile-eco: $(TILE_ECO_DIR)/6_final.gds

$(TILE_ECO_DIR)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	rm -f $(TILE_ECO_DIR)/kpm_tile.lef $(TILE_ECO_DIR)/kpm_tile.route.lef $(TILE_ECO_DIR)/kpm_tile_*.lib
	$(TILE) run FLOW_VARIANT=eco RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt \
	  KPM_ECO_SOURCE=$(TILE_RESULTS) KPM_ECO_SDC=$(KPM_ROOT)/constraints/kpm_tile.func.sdc KPM_ECO_MARGIN=5
	$(TILE) FLOW_VARIANT=eco do-6_report do-gds

# Top views, one corner a session, into a folder of their own
# The top's timing views read the tile's table models (tile-tables), where
# the top's flow read the scalar ones. Each corner's list is the flow's
# own, with the eco variant's RVT libraries.
VIEWS_OUT ?= $(KPM_ROOT)/build/views
TOP_VIEW_LIBS = $$($(1)_NLDM_LIB_FILES) $$(call KPM_RVT_OF,$$($(1)_NLDM_LIB_FILES)) \
	$$(TILE_VIEWS)/kpm_tile_$(2).tables.lib $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
TOP_VIEW_RUN = $(TOP) run FLOW_VARIANT=eco LOG_DIR=$(VIEWS_OUT)/logs REPORTS_DIR=$(VIEWS_OUT)/reports \
	KPM_VIEWS_OUT=$(VIEWS_OUT)/kpm_top \
	SLOW_LIB_FILES='$(call TOP_VIEW_LIBS,WC,slow)' FAST_LIB_FILES='$(call TOP_VIEW_LIBS,BC,fast)' \
	TYPICAL_LIB_FILES='$(call TOP_VIEW_LIBS,TC,typical)'

.PHONY: top-views top-abstract top-timing-views

top-views: top-timing-views top-abstract

top-timing-views: tile-tables
	for corner in slow typical fast; do \
	  $(TOP_VIEW_RUN) CORNERS=$$corner RUN_LOG_NAME_STEM=top_views_$$corner \
	    RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/write_top_views.tcl || exit 1; \
	done

top-abstract:
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=top_abstract RUN_SCRIPT=$(KPM_ROOT)/flow/scripts/write_top_abstract.tcl
