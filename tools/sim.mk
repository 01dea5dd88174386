# SIMULATION
# Runs the two testbenches in Poppy and in Verilator. Every run starts from
# the project root, because the benches read tests/cases/ from there, and
# writes only below build/sim/.

PROJECT_ROOT ?= .
SIM_DIR      ?= $(PROJECT_ROOT)/build/sim
SIM_SEED     ?= 1
SIM_THREADS  ?= 4
SIM_PERIOD   ?= 0.667
SIM_STARTS   ?= 3 17 41
SIM_PLUSARGS ?=

POPPY        ?= poppy
VERILATOR    ?= verilator
PYTHON       ?= python3

SIM_TILE_RUNS := stream random zero ties extreme lut_reload backpressure reset
SIM_TOP_RUNS  := workload random narrow width14 backpressure reload eofmid \
                 reset_core reset_ring reset_both reset_test_mode ring

SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/AND2x2_ASAP7_75t_R.v tb/models/TIEHIx1_ASAP7_75t_R.v \
  tb/models/TIELOx1_ASAP7_75t_R.v tb/models/fakeram7_2048x39.v
SIM_ROOT   := $(abspath $(PROJECT_ROOT))
SIM_OUT    := $(abspath $(SIM_DIR))

.PHONY: sim sim-tile sim-top sim-poppy sim-verilator \
        sim-poppy-tile sim-poppy-top sim-verilator-tile sim-verilator-top \
        sim-xcheck sim-random-start sim-clean

sim: sim-verilator sim-poppy sim-xcheck sim-random-start
sim-tile: sim-verilator-tile sim-poppy-tile
sim-top: sim-verilator-top sim-poppy-top
sim-poppy: sim-poppy-tile sim-poppy-top
sim-verilator: sim-verilator-tile sim-verilator-top

# FILE LISTS
# Taken from the design descriptions, so the benches see the sign-off's
# sources, plus the kit models that the sign-off brings itself.
$(SIM_OUT)/%.f: $(PROJECT_ROOT)/designs/%.json
	@mkdir -p $(SIM_OUT)
	cd $(SIM_ROOT) && $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sys.argv[2:] + d["files"] + d["bench"]["files"]))' designs/$*.json $(SIM_MODELS) > $@

# One run: DESIGN, BENCH, TEST and COMMAND come from the caller. A run
# passes when the simulator exits 0, its last bench line is BENCH PASS and
# no line reports a fault. SIM_PLUSARGS goes to every run, for example
# +plant_error=3 to see a run fail.
define sim_run
	@mkdir -p $(SIM_OUT)/log
	@cd $(SIM_ROOT) && start=$$(date +%s.%N) && \
	  { $(2) $(SIM_PLUSARGS) > $(SIM_OUT)/log/$(1).log 2>&1; code=$$?; } ; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }") ; \
	  last=$$(grep -v '^- ' $(SIM_OUT)/log/$(1).log | grep -v '^\s*$$' | tail -n 1) ; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $(SIM_OUT)/log/$(1).log ; then \
	    printf 'PASS %-34s %6.1f s\n' $(1) $$seconds | tee -a $(SIM_OUT)/summary.txt ; \
	  else \
	    printf 'FAIL %-34s %6.1f s  exit %d  (%s)\n' $(1) $$seconds $$code $(SIM_OUT)/log/$(1).log | tee -a $(SIM_OUT)/summary.txt ; \
	    exit 1 ; \
	  fi
endef

# POPPY
POPPY_SIM = $(POPPY) sim -f $(SIM_OUT)/$(1).f --timescale 1ns/1ps --threads $(SIM_THREADS) \
            --top $(2) --seed $(SIM_SEED)

sim-poppy-tile: $(addprefix sim-poppy-tile-,$(SIM_TILE_RUNS))
sim-poppy-top: $(addprefix sim-poppy-top-,$(SIM_TOP_RUNS)) sim-poppy-top-reset_shift

sim-poppy-tile-%: $(SIM_OUT)/wmf_tile.f
	$(call sim_run,poppy_tile_$*,$(call POPPY_SIM,wmf_tile,wmf_tile_tb) +test=$* +period_ns=$(SIM_PERIOD))

sim-poppy-top-%: $(SIM_OUT)/wmf_top.f
	$(call sim_run,poppy_top_$*,$(call POPPY_SIM,wmf_top,wmf_top_tb) +test=$* +period_ns=$(SIM_PERIOD))

# The test-mode reset run with its shift part, which holds on the RTL only:
# a scanned netlist shifts with scan_en at 1, so the sign-off's netlist runs
# leave it out.
sim-poppy-top-reset_shift: $(SIM_OUT)/wmf_top.f
	$(call sim_run,poppy_top_reset_shift,$(call POPPY_SIM,wmf_top,wmf_top_tb) +test=reset_test_mode +shift_reset +period_ns=$(SIM_PERIOD))

# VERILATOR
# Built once per level with the sign-off's options, then run once per test.
SIM_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/*.v $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tb/models/*.v)

define verilator_build
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -j $(SIM_THREADS) --top-module $(1)_tb -Mdir $(SIM_OUT)/verilator_$(1) \
	  -f $(SIM_OUT)/$(1).f > $(SIM_OUT)/verilator_$(1).log 2>&1 || \
	  { tail -n 30 $(SIM_OUT)/verilator_$(1).log ; exit 1 ; }
endef

$(SIM_OUT)/verilator_wmf_tile/Vwmf_tile_tb: $(SIM_OUT)/wmf_tile.f $(SIM_SOURCES)
	$(call verilator_build,wmf_tile)

$(SIM_OUT)/verilator_wmf_top/Vwmf_top_tb: $(SIM_OUT)/wmf_top.f $(SIM_SOURCES)
	$(call verilator_build,wmf_top)

sim-verilator-tile: $(addprefix sim-verilator-tile-,$(SIM_TILE_RUNS))
sim-verilator-top: $(addprefix sim-verilator-top-,$(SIM_TOP_RUNS)) sim-verilator-top-reset_shift

sim-verilator-tile-%: $(SIM_OUT)/verilator_wmf_tile/Vwmf_tile_tb
	$(call sim_run,verilator_tile_$*,$< +test=$* +period_ns=$(SIM_PERIOD))

sim-verilator-top-%: $(SIM_OUT)/verilator_wmf_top/Vwmf_top_tb
	$(call sim_run,verilator_top_$*,$< +test=$* +period_ns=$(SIM_PERIOD))

sim-verilator-top-reset_shift: $(SIM_OUT)/verilator_wmf_top/Vwmf_top_tb
	$(call sim_run,verilator_top_reset_shift,$< +test=reset_test_mode +shift_reset +period_ns=$(SIM_PERIOD))

# RESET CHECKS
# A short four-state run of each level: the benches fail when a control
# output (flow_in_ready, refined_out_valid, ring_out, col_credit,
# res_valid) is unknown once reset has acted.
sim-xcheck: $(SIM_OUT)/wmf_top.f $(SIM_OUT)/wmf_tile.f
	$(call sim_run,xcheck_top,$(call POPPY_SIM,wmf_top,wmf_top_tb) +test=eofmid +period_ns=$(SIM_PERIOD))
	$(call sim_run,xcheck_tile,$(call POPPY_SIM,wmf_tile,wmf_tile_tb) +test=reset +period_ns=$(SIM_PERIOD))

# The reset runs again with the design's registers and memories started
# from random values, one run per seed in SIM_STARTS. The design's own
# protocol assertions hold only once reset has acted, so these runs drop
# them and the bench alone judges the outputs after reset.
POPPY_RANDOM = $(POPPY) sim -f $(SIM_OUT)/$(1).f --timescale 1ns/1ps --threads $(SIM_THREADS) \
               --top $(1)_tb --seed $(2) --two-state=random:$(2) --two-state-module $(1) \
               --two-state-no-assert

sim-random-start: $(addprefix sim-random-start-top-,$(SIM_STARTS)) \
                  $(addprefix sim-random-start-tile-,$(SIM_STARTS))

sim-random-start-top-%: $(SIM_OUT)/wmf_top.f
	$(call sim_run,random_start_top_$*,$(call POPPY_RANDOM,wmf_top,$*) +test=reset_both +period_ns=$(SIM_PERIOD))

sim-random-start-tile-%: $(SIM_OUT)/wmf_tile.f
	$(call sim_run,random_start_tile_$*,$(call POPPY_RANDOM,wmf_tile,$*) +test=reset +period_ns=$(SIM_PERIOD))

sim-clean:
	rm -rf $(SIM_OUT)
