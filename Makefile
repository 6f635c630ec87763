# Ebinor-KPM

JOBS ?= 4
NUM_CORES ?= 8
FLOW = $(MAKE) --no-print-directory -C flow NUM_CORES=$(NUM_CORES)
CI_OUT = build/ci
# Each source file takes back the date of its content's first build, so that
# a build folder kept from an earlier checkout is made again only where an
# input's content changed (scripts/restamp.py)
RESTAMP = python3 scripts/restamp.py . build/restamp.json

.PHONY: test model-check bench-tile bench-top column-tag score-latency pair-hold reset-release top-lanes
.PHONY: flow-ci flow-tile-ci early-top
.PHONY: tile top signoff-tile signoff-top flat scan reset4 reset4-cases all docs pictures

# CI: model, benches, tile to global placement with its gates, early sign-off of both levels
# The two flow targets share the tile's build folder, so flow-ci runs them
# one after the other, each as a serial make, since the flow's stages may
# not run in parallel; every other target may run beside them (make -j).
test: model-check bench-tile bench-top column-tag score-latency pair-hold reset-release top-lanes reset4 reset4-cases \
	views-table-cases flow-ci

flow-ci:
	$(MAKE) -j1 --no-print-directory flow-tile-ci
	$(MAKE) -j1 --no-print-directory early-top

model-check:
	python3 model/gen_cases.py --check

bench-tile:
	signoff run signoff/kpm_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(CI_OUT)/tile_function

# The top's mutants rerun seven runs of 13.4 million cycles in all for each
# survivor, so they get more cores than the other checks.
TOP_MUTANT_JOBS ?= 8

bench-top:
	signoff run signoff/kpm_top.toml --only lock,design,bench,coverage,mutants -j $(TOP_MUTANT_JOBS) --out $(CI_OUT)/top_function

# The sequencer's early column compare, under assertions, then broken
column-tag:
	tests/equiv/column_tag.sh
	KPM_WORK=build/tests/column_tag_bad tests/equiv/column_tag.sh --bad

# The score-read to column-sum latency, under assertions, then with one
# more lane-row register
score-latency:
	tests/equiv/score_latency.sh
	KPM_WORK=build/tests/score_latency_bad tests/equiv/score_latency.sh --bad

# The input pair held three cycles ahead of its memory write, which the
# functional constraints' multicycle paths rest on, under assertions, then
# with the parser taking a beat one cycle early
pair-hold:
	tests/equiv/pair_hold.sh
	KPM_WORK=build/tests/pair_hold_bad tests/equiv/pair_hold.sh --bad

# A second compute reset asserted 0 to 30 ns after a reset's release, with
# a configuration header offered from it on, then with the input
# handshake that took a beat in the short RUN between the two resets
reset-release:
	tests/reset_release/run_reset_release.sh
	KPM_WORK=build/tests/reset_release_bad tests/reset_release/run_reset_release.sh --bad

# kpm_top elaborated at 16 lanes and stopped at 32, then with the top that
# let 32 through
top-lanes:
	tests/lanes/run_top_lanes.sh
	KPM_WORK=build/tests/top_lanes_bad tests/lanes/run_top_lanes.sh --bad

flow-tile-ci:
	$(FLOW) tile-ci

# The top reads the tile as its placed abstract, and its floorplan is checked
early-top:
	$(RESTAMP)
	$(FLOW) tile-place tile-abstract top-synth top-floorplan top-floorplan-check KPM_TILE_VARIANT=base
	signoff run signoff/kpm_top.toml --early build/flow/results/asap7/kpm_top/base/1_2_yosys.v -j $(JOBS) --out $(CI_OUT)/top_early

# Implementation, each level to its GDS, with the tile's routed views
tile:
	$(RESTAMP)
	$(FLOW) tile-place tile-cts tile-route tile-final tile-report tile-eco tile-views

top: tile
	$(RESTAMP)
	$(FLOW) top-place top-cts top-route top-final top-report top-eco

# Whole sign-off runs, the tile first
signoff-tile:
	signoff run signoff/kpm_tile.toml -j $(NUM_CORES)

signoff-top:
	signoff run signoff/kpm_top.toml -j $(NUM_CORES)

# Own checks on the final layouts
flat:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    tests/sta/run_flat.sh $$mode $$corner || exit 1; \
	  done; \
	done

scan:
	KPM_VARIANT=eco tests/scan/run_scan.sh kpm_tile 6_final
	KPM_VARIANT=eco SCAN_SIMULATOR=verilator tests/scan/run_scan.sh kpm_top 6_final

reset4:
	tests/reset4/run_reset4.sh kpm_tile
	tests/reset4/run_reset4.sh kpm_top

# The four-state reset simulation with one register's reset taken out at
# each level, which must fail
reset4-cases:
	tests/reset4/break_reset.sh

# Everything, from the committed files
all: tile top signoff-tile signoff-top flat scan reset4

docs:
	mkdir -p build/docs
	python3 -m docutils doc/specification.rst build/docs/specification.html

# Placement pictures, drawn by scripts/picture.tcl
pictures:
	for level in kpm_tile kpm_top; do \
	  KPM_ODB=build/flow/results/asap7/$$level/base/3_place.odb KPM_IMAGE=runs/pictures/$${level}_place.png \
	    xvfb-run -a openroad -no_splash scripts/picture.tcl || exit 1; \
	done
	KPM_ODB=build/flow/results/asap7/kpm_tile/eco/6_final.odb KPM_IMAGE=runs/pictures/kpm_tile_final.png \
	  xvfb-run -a openroad -no_splash scripts/picture.tcl
	KPM_ODB=build/flow/results/asap7/kpm_top/eco/6_final.odb KPM_IMAGE=runs/pictures/kpm_top_final.png KPM_ROUTING=1 KPM_PIXELS=900 \
	  xvfb-run -a openroad -no_splash scripts/picture.tcl

# Hand-off views, from the routed top and the ECO'd tile
VIEWS_OUT ?= build/views
VIEWS = $(abspath $(VIEWS_OUT))
VIEW_TOP = $(abspath build/flow/results/asap7/kpm_top/eco)
VIEW_TILE = $(abspath build/flow/results/asap7/kpm_tile/eco)

.PHONY: views views-check views-check-cases views-table-cases

views:
	$(FLOW) tile-tables top-views VIEWS_OUT=$(VIEWS)
	mkdir -p $(VIEWS)/kpm_top $(VIEWS)/kpm_tile
	ln -sf $(VIEW_TOP)/6_final.gds $(VIEWS)/kpm_top/kpm_top.gds
	ln -sf $(VIEW_TOP)/6_final.spef $(VIEWS)/kpm_top/kpm_top.spef
	cp -p $(VIEW_TOP)/../base/1_2_yosys.v $(VIEWS)/kpm_top/kpm_top.synth.v
	cp -p $(VIEW_TOP)/6_final.v $(VIEWS)/kpm_top/kpm_top.v
	cp -p constraints/kpm_top.func.sdc constraints/kpm_top.shift.sdc $(VIEWS)/kpm_top/
	ln -sf $(VIEW_TILE)/6_final.gds $(VIEWS)/kpm_tile/kpm_tile.gds
	ln -sf $(VIEW_TILE)/6_final.spef $(VIEWS)/kpm_tile/kpm_tile.spef
	cp -p $(VIEW_TILE)/6_final.v $(VIEWS)/kpm_tile/kpm_tile.v
	cp -p $(VIEW_TILE)/kpm_tile.lef $(VIEWS)/kpm_tile/
	for corner in slow typical fast; do \
	  cp -p $(VIEW_TILE)/kpm_tile_$$corner.tables.lib $(VIEWS)/kpm_tile/kpm_tile_$$corner.lib || exit 1; \
	done
	{ echo "Generated by make views from commit $$(git rev-parse --short HEAD)$$(git diff --quiet || echo ' with local changes')"; \
	  echo "top from $(VIEW_TOP), tile from $(VIEW_TILE)"; \
	  cd $(VIEWS) && find . \( -path ./check -o -path ./cases \) -prune -o \( -type f -o -type l \) -print | sort; } > $(VIEWS)/manifest.txt

# Check the views: names, pins against the GDS, and the top's timing models
# against flat timing
views-check:
	VIEWS_OUT=$(VIEWS) tests/views/run_views_check.sh

# See each view check fail on the bad inputs in tests/cases/views
views-check-cases:
	VIEWS_OUT=$(VIEWS) tests/views/run_cases.sh

# Merge the tile's tables from the small models of tests/cases/liberty_tables,
# then see the merge fail on each bad input there
views-table-cases:
	tests/views/run_table_cases.sh

# Own checks of the targets that the sign-off does not measure, each on
# the final databases of both levels
CHECKS_OUT ?= build/checks
CHECKS_DIR = $(abspath $(CHECKS_OUT))
TILE_FINAL = build/flow/results/asap7/kpm_tile/eco
TOP_FINAL = build/flow/results/asap7/kpm_top/eco
FLAT_RUNS = flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast
CHECK_STEPS = check-slvt check-acc-loop check-utilization $(FLAT_RUNS) check-skew check-ir check-top-final \
	scan reset4

.PHONY: checks checks-cases check-slvt check-acc-loop check-utilization check-skew check-ir check-top-final
.PHONY: $(FLAT_RUNS) signoff

check-slvt:
	tests/targets/slvt_share.py

check-acc-loop:
	CHECKS_OUT=$(CHECKS_DIR) tests/targets/acc_loop.sh

check-utilization:
	CHECKS_OUT=$(CHECKS_DIR) tests/targets/utilization.sh

# One flat run for each mode and corner, so that every run is seen
$(FLAT_RUNS):
	tests/sta/run_flat.sh $(word 2,$(subst -, ,$@)) $(word 3,$(subst -, ,$@))

# The skew is judged on the arrivals of the flat run at FF, which must be
# newer than both levels' parasitics
check-skew:
	tests/targets/clock_skew.py --arrivals build/flat/flat_func_fast.arrivals \
	  --also build/flat/flat_func_slow.arrivals build/flat/flat_shift_fast.arrivals \
	  --newer-than $(TOP_FINAL)/6_final.spef $(TILE_FINAL)/6_final.spef

check-ir:
	tests/targets/ir_drop.py

check-top-final:
	KPM_CHECK_ODB=$(abspath $(TOP_FINAL))/6_final.odb $(FLOW) top-check

# Run every check, past failures, and count them
checks:
	@failed=""; \
	for step in $(CHECK_STEPS); do \
	  echo "checks: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "checks: $$(( $(words $(CHECK_STEPS)) - count )) passed, $$count failed"; \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi

# See each check fail on the bad inputs in tests/cases/targets
checks-cases:
	CHECKS_OUT=$(CHECKS_DIR) tests/targets/run_cases.sh

# Rebuild both levels and their views, sign both off and run the own checks
# A step already made is passed to the next ones with -o, so that top does
# not build the tile again. Each step that passes records the key of the
# sources' content (scripts/restamp.py) in build/steps; a later run with the
# same key, such as the same commit resumed in a later session on the same
# build folder, passes over that step. Any change of a source file's
# content, records and documents (runs/, doc/, README.md) aside, makes
# every step again, where the flow's own stages then rebuild only what the
# changed files feed. A failed build step stops the run, since the later
# steps read its results; the sign-off runs and the own checks each run
# whatever the others gave, so that one run reports every verdict.
SIGNOFF_STEPS = tile top views signoff-tile signoff-top checks
SIGNOFF_BUILD_STEPS = tile top views
STEP_STAMPS = build/steps

signoff:
	@$(RESTAMP)
	@mkdir -p $(STEP_STAMPS); made=""; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if cmp -s build/restamp.json.key $(STEP_STAMPS)/$$step; then \
	    echo "signoff: make $$step passed before on the same sources, $$(date -r $(STEP_STAMPS)/$$step)"; \
	    made="$$made -o $$step"; continue; \
	  fi; \
	  echo "signoff: make $$step, $$(date)"; \
	  if ! $(MAKE) --no-print-directory $$made $$step; then \
	    echo "signoff: make $$step failed, $$(date)"; \
	    case " $(SIGNOFF_BUILD_STEPS) " in *" $$step "*) echo "signoff: FAIL at make $$step"; exit 1;; esac; \
	    failed="$$failed $$step"; made="$$made -o $$step"; continue; \
	  fi; \
	  cp build/restamp.json.key $(STEP_STAMPS)/$$step; \
	  made="$$made -o $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, $(words $(SIGNOFF_STEPS)) steps"
