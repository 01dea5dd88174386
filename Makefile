PROJECT_ROOT := $(CURDIR)
THREADS ?= 4
SIGNOFF ?= signoff
export PROJECT_ROOT THREADS

.PHONY: all model-test cases cases-check bench-signoff early-signoff \
        floorplan-check slack-check ci signoff model

all: tile-place top-place

-include tools/flow_tile.mk
-include tools/flow_top.mk
-include tools/sim.mk
-include tools/equiv.mk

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

# SIGN-OFF, FUNCTION GROUP
BENCH_CHECKS ?= lock,design,bench,mutants

bench-signoff:
	$(SIGNOFF) run signoff/wmf_tile.toml --only $(BENCH_CHECKS) --out build/signoff/wmf_tile.bench
	$(SIGNOFF) run signoff/wmf_top.toml --only $(BENCH_CHECKS) --out build/signoff/wmf_top.bench

# SIGN-OFF, CONSTRAINTS BEFORE ROUTING
early-signoff: build/wmf_tile/5_place.def build/wmf_top/5_place.def
	$(SIGNOFF) run signoff/wmf_tile.toml --early build/wmf_tile/5_place.def --out build/signoff/wmf_tile.early
	$(SIGNOFF) run signoff/wmf_top.toml --early build/wmf_top/5_place.def --out build/signoff/wmf_top.early

# FLOORPLAN, SCAN AND SLACK CHECKS
floorplan-check: build/wmf_tile/5_place.odb build/wmf_top/5_place.odb
	$(PNR) -exit -no_init flow/check_floorplan.tcl -design wmf_tile
	$(PNR) -exit -no_init flow/check_floorplan.tcl -design wmf_top

slack-check:
	python3 flow/check_slack.py build/wmf_tile/reports/5_place.timing build/wmf_top/reports/5_place.timing

# CONTINUOUS INTEGRATION
ci: model-test cases-check bench-signoff tile-place top-place early-signoff floorplan-check slack-check equiv

# WHOLE SIGN-OFF
signoff:
	$(SIGNOFF) run signoff/wmf_tile.toml
	$(SIGNOFF) run signoff/wmf_top.toml
