PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
LAYPNR ?= laypnr
POPPY ?= poppy
YOSYS ?= yosys
CHECKS_DIR := build/checks
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800
FLAT_TIMEOUT ?= 3600
FLAT_SPEF_TILE ?= build/signoff/wmf_tile/parasitics
FLAT_SPEF_TOP ?= build/signoff/wmf_top/parasitics
FLAT_TOP ?= build/wmf_top/final.v
FLAT_DIR ?= $(CHECKS_DIR)/flat

.PHONY: scan scan-tile scan-top vt vt-tile vt-top flat-timing flat-timing-placed

# NETLISTS
# Arguments: design, copy to write. Cells without connections (taps, fill)
# are left out of the copy.
define placed_netlist
	@mkdir -p $(dir $(2))
	@test -f build/$(1)/5_place.odb || { echo "$(1): build/$(1)/5_place.odb is missing"; exit 1; }
	@echo "write_verilog $(2).placed" | $(LAYPNR) -no_init -no_splash -threads $(THREADS) \
	  -db build/$(1)/5_place.odb -exit /dev/stdin > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@python3 flow/common/netlist_copy.py $(2).placed $(2) --top $(1)
	@echo "$(1): build/$(1)/5_place.odb"
endef

# The routed netlist is taken if it is newer than the placed database.
define latest_netlist
	$(if $(shell test -f build/$(1)/final.v && test ! build/$(1)/5_place.odb -nt build/$(1)/final.v && echo routed),
	@mkdir -p $(dir $(2))
	@python3 flow/common/netlist_copy.py build/$(1)/final.v $(2) --top $(1)
	@echo "$(1): build/$(1)/final.v",
	$(call placed_netlist,$(1),$(2)))
endef

# SCAN SHIFT
# Cell models come from the Liberty files of every threshold, and the clock
# gates, which Liberty gives no function, from tests/scan.
SCAN_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))))
SCAN_MODELS = $(CHECKS_DIR)/scan/cells.v tests/scan/clock_gates.v

$(CHECKS_DIR)/scan/cells.v:
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	  > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
	@mv $@.new $@

# Arguments: design, files, simulator options. Passes only on the bench's
# last line.
define scan_run
	@cd $(CHECKS_DIR)/scan/$(1) && status=0 && \
	  timeout $(SCAN_TIMEOUT) $(POPPY) sim $(2) --top scan_tb --timescale 1ns/1ps -nospecify \
	    --threads $(THREADS) --seed $(SCAN_SEED) +seed=$(SCAN_SEED) -f chains.args $(3) > sim.log 2>&1 || status=$$?; \
	  grep -E "^chain|SCAN|FATAL|Error" sim.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -qx "SCAN PASS" sim.log; then \
	    echo "scan $(1): FAIL, exit $$status ($(CHECKS_DIR)/scan/$(1)/sim.log)"; exit 1; \
	  fi
endef

scan: scan-tile scan-top

scan-tile: $(SCAN_MODELS)
	$(call latest_netlist,wmf_tile,$(CHECKS_DIR)/scan/wmf_tile/netlist.v)
	python3 tests/scan/chains.py $(CHECKS_DIR)/scan/wmf_tile/netlist.v --top wmf_tile \
	  --plusargs $(CHECKS_DIR)/scan/wmf_tile/chains.args
	$(call scan_run,wmf_tile,$(abspath $(SCAN_MODELS)) netlist.v $(abspath tests/scan/scan_tb.sv))

scan-top: $(SCAN_MODELS)
	$(call latest_netlist,wmf_tile,$(CHECKS_DIR)/scan/wmf_top/wmf_tile.v)
	$(call latest_netlist,wmf_top,$(CHECKS_DIR)/scan/wmf_top/netlist.v)
	python3 tests/scan/chains.py $(CHECKS_DIR)/scan/wmf_top/netlist.v --top wmf_top \
	  --macro wmf_tile=$(CHECKS_DIR)/scan/wmf_top/wmf_tile.v --plusargs $(CHECKS_DIR)/scan/wmf_top/chains.args
	$(call scan_run,wmf_top,$(abspath $(SCAN_MODELS) tb/models/fakeram7_2048x39.v) wmf_tile.v netlist.v \
	  $(abspath tests/scan/scan_tb.sv),+define+SCAN_TOP)

# THRESHOLD MIX AND LEAKAGE
# Arguments: design, stage, macro Liberty files, macro masters and counts,
# judge. The limits are judged on the database that is signed off.
define vt_report
	@mkdir -p $(CHECKS_DIR)/vt
	@DESIGN=$(1) DATABASE=build/$(1)/$(2).odb MACRO_LIBS="$(3)" MACROS="$(4)" JUDGE=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/report_vt.tcl > $(CHECKS_DIR)/vt/$(1).$(2).log 2>&1; \
	status=$$?; sed -n '/^vt $(1): /,$$p' $(CHECKS_DIR)/vt/$(1).$(2).log | grep -E '^(vt |  )' \
	  || tail -5 $(CHECKS_DIR)/vt/$(1).$(2).log; exit $$status
endef

# The routed database is taken if it is newer than the placed one.
latest_stage = $(shell test -f build/$(1)/final.odb && test ! build/$(1)/5_place.odb -nt build/$(1)/final.odb \
  && echo final || echo 5_place)

# Without VT_STAGE, the database of the last repair before the recovery is
# reported, then the latest. VT_STAGE names one database (7_route, final).
VT_STAGE ?=
VT_TOP_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib build/wmf_tile/views/wmf_tile_tt.lib
VT_TOP_MACROS := fakeram7_2048x39 8 wmf_tile 12

vt: vt-tile vt-top

vt-tile:
ifeq ($(VT_STAGE),)
	$(call vt_report,wmf_tile,7_route,,,0)
	$(call vt_report,wmf_tile,$(call latest_stage,wmf_tile),,,1)
else
	$(call vt_report,wmf_tile,$(VT_STAGE),,,$(if $(filter final,$(VT_STAGE)),1,0))
endif

vt-top:
ifeq ($(VT_STAGE),)
	$(call vt_report,wmf_top,7_eco,$(VT_TOP_LIBS),$(VT_TOP_MACROS),0)
	$(call vt_report,wmf_top,$(call latest_stage,wmf_top),$(VT_TOP_LIBS),$(VT_TOP_MACROS),1)
else
	$(call vt_report,wmf_top,$(VT_STAGE),$(VT_TOP_LIBS),$(VT_TOP_MACROS),$(if $(filter final,$(VT_STAGE)),1,0))
endif

# FLAT TIMING
# One session for each mode and corner, each linking every tile instance to
# the tile's netlist and its parasitics. All six run before the verdict;
# capture is timed here alone.
# Argument: none for a run without parasitics.
define flat_runs
	@status=0; \
	for run in func:SS func:FF shift:SS shift:FF capture:SS capture:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; code=0; \
	  MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(if $(1),PARASITICS=none,TOP_SPEF=$(FLAT_SPEF_TOP)/$$corner.spef TILE_SPEF=$(FLAT_SPEF_TILE)/$$corner.spef) \
	    TOP_NETLIST=$(FLAT_DIR)/wmf_top.v TILE_NETLIST=$(FLAT_DIR)/wmf_tile.v REPORTS=$(FLAT_DIR) \
	    timeout $(FLAT_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || code=$$?; \
	  sed -n '/^flat timing /,$$p' $(FLAT_DIR)/$${mode}_$$corner.log; \
	  if [ $$code -ne 0 ]; then \
	    echo "flat timing $$mode $$corner: FAIL, exit $$code ($(FLAT_DIR)/$${mode}_$$corner.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

flat-timing:
	@for file in build/wmf_tile/final.v $(FLAT_TOP) \
	  $(foreach corner,SS FF,$(FLAT_SPEF_TILE)/$(corner).spef $(FLAT_SPEF_TOP)/$(corner).spef); do \
	  test -f $$file || { echo "flat timing: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FLAT_DIR)
	@python3 flow/common/netlist_copy.py build/wmf_tile/final.v $(FLAT_DIR)/wmf_tile.v --top wmf_tile
	@python3 flow/common/netlist_copy.py $(FLAT_TOP) $(FLAT_DIR)/wmf_top.v --top wmf_top
	$(call flat_runs,)

# Placed netlists without parasitics or a clock tree, as an early look at
# the paths across the tile ports. Hold is not yet repaired there.
flat-timing-placed:
	$(call placed_netlist,wmf_tile,$(FLAT_DIR)/wmf_tile.v)
	$(call placed_netlist,wmf_top,$(FLAT_DIR)/wmf_top.v)
	$(call flat_runs,none)

# SPARE CELLS AND REVISION TIES
# Both levels are checked before the verdict. The tile's groups hold three
# sets each, as its settings place them.
SPARES_DIR := $(CHECKS_DIR)/spares
SPARES_TILE_DEF ?= build/wmf_tile/final.def
SPARES_TOP_DEF ?= build/wmf_top/final.def
SPARES_TILE_LEF ?= build/wmf_tile/views/wmf_tile.lef
REVISION_VALUE ?= 0x2200

.PHONY: spares revision-ties

spares:
	@mkdir -p $(SPARES_DIR)
	@status=0; \
	python3 flow/spares/check_spares.py $(SPARES_TILE_DEF) --level wmf_tile --limit 20 --sets 3 \
	  > $(SPARES_DIR)/wmf_tile.log 2>&1 || status=1; \
	grep -v '^  group .*, complete$$' $(SPARES_DIR)/wmf_tile.log; \
	python3 flow/spares/check_spares.py $(SPARES_TOP_DEF) --level wmf_top --limit 40 --sets 1 --lef $(SPARES_TILE_LEF) \
	  > $(SPARES_DIR)/wmf_top.log 2>&1 || status=1; \
	grep -v '^  group .*, complete$$' $(SPARES_DIR)/wmf_top.log; \
	exit $$status

revision-ties:
	@mkdir -p $(SPARES_DIR)
	@status=0; \
	python3 flow/spares/check_revision.py $(SPARES_TOP_DEF) --level wmf_top --expected $(REVISION_VALUE) \
	  --lef $(SPARES_TILE_LEF) > $(SPARES_DIR)/revision.log 2>&1 || status=1; \
	cat $(SPARES_DIR)/revision.log; exit $$status
