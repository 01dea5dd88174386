PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
EQUIV_WALL ?= 3600
EQUIV_STAGES ?= build/$(or $(5),$(1))/stages

# The checker refuses paths through a symbolic link, and build is one.
EQUIV_DIR = $(realpath build)/checks/equiv

EQUIV_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))))

equiv_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

empty :=
space := $(empty) $(empty)
comma := ,

# EQUIVALENCE
.PHONY: equiv equiv-tile equiv-top

equiv: equiv-tile equiv-top

equiv-tile:
	$(call equiv_run,wmf_tile,clk,)

equiv-top:
	$(call equiv_run,wmf_top,clk ring_clk,wmf_tile fakeram7_2048x39,tb/models/fakeram7_2048x39.v)

# Arguments: design, clocks, black boxes, files that declare the boxes, and
# the build folder and design description if not the design's own. The
# routed netlist is taken if it is newer than the placed database, else
# the netlist is written from that database. The checker wants its inputs
# one folder below where it runs, and only its exit 0 is a proof.
define equiv_run
	@set -e; \
	test -n "$(realpath build)" || { echo "equiv $(or $(5),$(1)): no build folder"; exit 1; }; \
	work=$(EQUIV_DIR)/$(or $(5),$(1)); \
	rm -rf $$work; mkdir -p $$work/in; \
	if [ -f build/$(or $(5),$(1))/final.v ] && [ ! build/$(or $(5),$(1))/5_place.odb -nt build/$(or $(5),$(1))/final.v ]; then \
	  netlist=build/$(or $(5),$(1))/final.v; \
	elif [ -f build/$(or $(5),$(1))/5_place.odb ]; then \
	  netlist=$$work/5_place.v; \
	  echo "write_verilog $$netlist" | $(LAYPNR) -no_init -no_splash -threads $(THREADS) \
	    -db build/$(or $(5),$(1))/5_place.odb -exit /dev/stdin > $$work/netlist.log 2>&1 || \
	    { tail -20 $$work/netlist.log; exit 1; }; \
	else \
	  echo "equiv $(or $(5),$(1)): neither build/$(or $(5),$(1))/final.v nor build/$(or $(5),$(1))/5_place.odb"; exit 1; \
	fi; \
	test -d $(EQUIV_STAGES) || { echo "equiv $(or $(5),$(1)): $(EQUIV_STAGES) is missing, synthesize again"; exit 1; }; \
	echo "equiv $(or $(5),$(1)): $$netlist"; \
	python3 flow/common/netlist_copy.py $$netlist $$work/in/net.v --top $(1) --remove-port scan_out; \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(3)) \
	  --remove-port scan_out --findings $$work/findings.txt -o $$work/in/ref.v \
	  $(call equiv_sources,$(or $(5),$(1))) $(4) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	cp -r $(EQUIV_STAGES) $$work/in/stages; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(2),'$(clock)'))]"; \
	  $(if $(word 2,$(2)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	} > $$work/job.yaml; \
	cd $$work; \
	status=0; \
	timeout $$(( $(EQUIV_WALL) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -h "Verdict:" eqcheck.log | sed 's/.*\] //' | cut -c1-300 || true; \
	if [ $$status -ne 0 ]; then echo "equiv $(or $(5),$(1)): FAIL, exit $$status ($$work/eqcheck.log)"; exit 1; fi; \
	echo "equiv $(or $(5),$(1)): PASS"
endef
