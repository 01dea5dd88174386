PROJECT_ROOT := $(CURDIR)
THREADS ?= 4
SIGNOFF ?= signoff
export PROJECT_ROOT THREADS

.PHONY: all model-test cases cases-check bump-sources-check bench-signoff early-signoff \
        floorplan-check slack-check flow ci signoff release-1-1-reference release-2-0-reference \
        top-pins-check

all: flow

include tools/flow_tile.mk
include tools/flow_top.mk
include tools/sim.mk
include tools/equiv.mk
include tools/checks.mk
include tools/handoff.mk
include tools/glitch.mk

# REFERENCE MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf build/cases_check
	mkdir -p build/cases_check
	cp -r model build/cases_check/
	cd build/cases_check && python3 model/make_cases.py
	diff -r tests/cases/tile build/cases_check/tests/cases/tile
	diff -r tests/cases/top build/cases_check/tests/cases/top

# The supply feed points in the top's sign-off configuration must be what
# their generator prints from the bump sites today.
BUMP_CONFIG ?= signoff/wmf_top.toml
bump-sources-check:
	@mkdir -p build
	python3 flow/bump_sources.py > build/bump_sources.txt
	grep '^sources\.' $(BUMP_CONFIG) | diff build/bump_sources.txt -

# SIGN-OFF, FUNCTION GROUP
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench-signoff:
	$(SIGNOFF) run signoff/wmf_tile.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/wmf_tile.bench
	$(SIGNOFF) run signoff/wmf_top.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/wmf_top.bench

# FLOW
# The top is placed against the routed tile's views, so the tile goes first.
flow:
	$(MAKE) tile-place
	$(MAKE) tile-final
	$(MAKE) tile-views
	$(MAKE) top-place
	$(MAKE) top-final

# SIGN-OFF, CONSTRAINTS BEFORE ROUTING
early-signoff:
	$(SIGNOFF) run signoff/wmf_tile.toml -j $(THREADS) --early build/wmf_tile/5_place.def --out build/signoff/wmf_tile.early
	$(SIGNOFF) run signoff/wmf_top.toml -j $(THREADS) --early build/wmf_top/5_place.def --out build/signoff/wmf_top.early

# FLOORPLAN, SCAN AND SLACK CHECKS
floorplan-check: tile-check top-check

SLACK_REPORTS ?= build/wmf_tile/reports/5_place_summary.txt build/wmf_tile/reports/final_summary.txt \
                 build/wmf_top/reports/5_place_summary.txt build/wmf_top/reports/final_summary.txt

slack-check:
	python3 flow/check_slack.py $(SLACK_REPORTS)

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) model-test
	$(MAKE) cases-check
	$(MAKE) bump-sources-check
	$(MAKE) bench-signoff
	$(MAKE) flow
	$(MAKE) early-signoff
	$(MAKE) floorplan-check
	$(MAKE) slack-check
	$(MAKE) equiv
	$(MAKE) scan
	$(MAKE) vt
	$(MAKE) spares
	$(MAKE) revision-ties

# RELEASE REFERENCES
# The top's frozen check compares ports, pins, pin order and outline with
# release 2.0's routed top, which is rebuilt here from its own commit and
# never committed. Release 1.1's routed top is the reference of the glitch
# estimate's earlier tile.
RELEASE_2_0 := 9816e5979acf
RELEASE_2_0_DIR := build/release_2_0
RELEASE_1_1 := 0bbdb95f137b
REFERENCE_DIR := build/release_1_1

release-2-0-reference: $(RELEASE_2_0_DIR)/final.def

$(RELEASE_2_0_DIR)/final.def:
	rm -rf $(RELEASE_2_0_DIR)
	mkdir -p $(RELEASE_2_0_DIR)/src/build
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)/src
	$(MAKE) -C $(RELEASE_2_0_DIR)/src flow THREADS=$(THREADS) > $(RELEASE_2_0_DIR)/build.log 2>&1 || \
	  { tail -20 $(RELEASE_2_0_DIR)/build.log; exit 1; }
	cp $(RELEASE_2_0_DIR)/src/build/wmf_top/final.def $@

release-1-1-reference: $(REFERENCE_DIR)/final.def

$(REFERENCE_DIR)/final.def:
	rm -rf $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)/src/build
	git archive $(RELEASE_1_1) | tar -x -C $(REFERENCE_DIR)/src
	$(MAKE) -C $(REFERENCE_DIR)/src flow eco THREADS=$(THREADS) > $(REFERENCE_DIR)/build.log 2>&1 || \
	  { tail -20 $(REFERENCE_DIR)/build.log; exit 1; }
	cp $(REFERENCE_DIR)/src/build/wmf_top_eco/final.def $@

# The top's committed pin table, taken from release 1.1, must be what its
# generator prints from release 2.0's routed top, which kept every pin.
top-pins-check: $(RELEASE_2_0_DIR)/final.def
	python3 flow/wmf_top/pin_table.py $(RELEASE_2_0_DIR)/final.def > build/pins_release_2_0.tcl
	tail -n +2 flow/wmf_top/pins_release_1_1.tcl | diff build/pins_release_2_0.tcl -

# WHOLE SIGN-OFF
# Empties build/, builds both levels to GDS, runs the sign-off command on
# each and then the project's own checks, and prints one line for each
# (build/whole_signoff/summary.txt). The flow keeps THREADS, so its figures
# are those of CI; the command may take more jobs.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=

signoff:
	THREADS=$(THREADS) SIGNOFF="$(SIGNOFF)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  MAKE="$(MAKE)" flow/whole_signoff.sh
