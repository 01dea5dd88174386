# FUNCTIONAL ECO OF THE TOP
# Release 1.1 is made on release 1.0's routed top. The patches in eco/ are
# applied to a copy of the sources, the copy is synthesized with the
# release's script, and the layout stage copies the new cones into the
# released database. The release's own rules and files stay as they are.

ECO := wmf_top_eco
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/doc.patch eco/tb.patch
ECO_COPIED := rtl doc tb model designs tests constraints flow
ECO_START := build/wmf_top/final.odb
ECO_ENV := DESIGN=wmf_top BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  PNR_HOOKS=tools/pnr_hooks.tcl ECO_START=$(ECO_START)

.PHONY: eco eco-source eco-synth eco-bench

# PATCHED SOURCES
ECO_SOURCE_IN := $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

$(ECO_BUILD)/stamps/source: $(ECO_SOURCE_IN) FORCE
	$(call top_stamp,$(ECO_SOURCE_IN))

$(ECO_SRC)/.patched: $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	ln -s $(abspath build) $(ECO_SRC)/build
	touch $@

# SYNTHESIS
# The release's script, run in the patched copy, with the tile's slow view.
ECO_SYNTH_IN := $(ECO_SRC)/.patched tools/synth.tcl build/wmf_tile/views/wmf_tile_ss.lib

$(ECO_BUILD)/stamps/1_synth: $(ECO_SYNTH_IN) FORCE
	$(call top_stamp,$(ECO_SYNTH_IN) $(wildcard $(ECO_SRC)/rtl/*.v))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/1_synth
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(ECO) 1_synth"
	@cd $(ECO_SRC) && DESIGN=wmf_top BUILD_DIR=$(abspath $(ECO_BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(GATESYN) $(abspath tools/synth.tcl) wmf_top wmf_tile > $(abspath $(ECO_BUILD))/logs/1_synth.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(ECO_BUILD)/logs/1_synth.log

# CONES
# The generator compares the release's netlist with the patched one, and
# builds the new counter with its event entering last.
$(ECO_BUILD)/cone_patch.tcl: $(ECO_BUILD)/1_synth.v build/wmf_top/1_synth.v flow/wmf_top_eco/cone_patch.py
	python3 flow/wmf_top_eco/cone_patch.py build/wmf_top/1_synth.v $(ECO_BUILD)/1_synth.v > $@.new
	@tail -1 $@.new
	@mv $@.new $@

# ECO ON THE ROUTED DATABASE
ECO_IN := $(ECO_BUILD)/cone_patch.tcl flow/wmf_top_eco/eco.tcl $(ECO_START) build/wmf_top/final.spef $(TOP_LAYOUT_COMMON)

$(ECO_BUILD)/stamps/9_eco: $(ECO_IN) FORCE
	$(call top_stamp,$(ECO_IN))

$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/stamps/9_eco
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(ECO) 9_eco"
	@$(ECO_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/wmf_top_eco/eco.tcl > $(ECO_BUILD)/logs/9_eco.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/9_eco.log; exit 1; }
	@grep -h -E "^(before|clock leaves|scan:|released cells|routed|repair round|cells added|nets)" $(ECO_BUILD)/logs/9_eco.log

# FINAL DATABASE AND GDS
ECO_FINAL := $(foreach file,final.odb final.def final.v final.spef final.gds final.png,$(ECO_BUILD)/$(file))
ECO_FINAL_IN := $(ECO_BUILD)/9_eco.odb flow/wmf_top_eco/finish.tcl flow/wmf_top/clock_report.tcl \
  flow/wmf_top/clock_arrival.tcl flow/wmf_top/merge_gds.py flow/common/picture.tcl build/wmf_tile/final.gds $(TOP_LAYOUT_COMMON)

$(ECO_BUILD)/stamps/final: $(ECO_FINAL_IN) FORCE
	$(call top_stamp,$(ECO_FINAL_IN))

$(ECO_FINAL) &: $(ECO_BUILD)/stamps/final
	@rm -f $(ECO_BUILD)/reports/final_summary.txt
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(ECO) final"
	@$(ECO_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/wmf_top_eco/finish.tcl > $(ECO_BUILD)/logs/final.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/final.log; exit 1; }
	@$(ECO_ENV) $(KLAYOUT) -zz -r flow/wmf_top/merge_gds.py > $(ECO_BUILD)/logs/final_gds.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/final_gds.log; exit 1; }
	@$(ECO_ENV) STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/picture.tcl \
	  > $(ECO_BUILD)/logs/final_picture.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/final_picture.log; exit 1; }
	@convert $(ECO_BUILD)/final.png -resize 640x400 -colors 64 $(ECO_BUILD)/final_small.png
	@cat $(ECO_BUILD)/reports/final_summary.txt

# BENCH OF THE CHANGE
# The sign-off's bench group on the patched copy.
eco-bench: $(ECO_SRC)/.patched
	$(SIGNOFF) run signoff/$(ECO).toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/$(ECO).bench

eco-source: $(ECO_SRC)/.patched
eco-synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_FINAL)

# OWN CHECKS ON THE ECO'D TOP
# The release's checks, pointed at the ECO's database, netlist, parasitics
# and patched sources. The tile is release 1.0's.
.PHONY: eco-checks eco-flat-timing eco-scan eco-xcheck eco-equiv eco-floorplan eco-vt eco-floorplan-fault

eco-checks: eco-flat-timing eco-scan eco-xcheck eco-equiv eco-floorplan eco-vt

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO_BUILD)/final.v \
	  FLAT_SPEF_TOP=build/signoff/$(ECO)/parasitics FLAT_DIR=$(CHECKS_DIR)/flat_eco

eco-scan: $(SCAN_MODELS)
	@test -f $(ECO_BUILD)/final.v || { echo "scan $(ECO): $(ECO_BUILD)/final.v is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan/$(ECO)
	$(call latest_netlist,wmf_tile,$(CHECKS_DIR)/scan/$(ECO)/wmf_tile.v)
	python3 flow/common/netlist_copy.py $(ECO_BUILD)/final.v $(CHECKS_DIR)/scan/$(ECO)/netlist.v --top wmf_top
	python3 tests/scan/chains.py $(CHECKS_DIR)/scan/$(ECO)/netlist.v --top wmf_top \
	  --macro wmf_tile=$(CHECKS_DIR)/scan/$(ECO)/wmf_tile.v --plusargs $(CHECKS_DIR)/scan/$(ECO)/chains.args
	$(call scan_run,$(ECO),$(abspath $(SCAN_MODELS) tb/models/fakeram7_2048x39.v) wmf_tile.v netlist.v \
	  $(abspath tests/scan/scan_tb.sv),+define+SCAN_TOP)

# The four-state run of the patched sources, and the run that carries the
# OUT_STALLS back-pressure case.
eco-xcheck: $(ECO_SRC)/.patched $(SIM_OUT)/$(ECO).f
	$(call sim_run,xcheck_$(ECO),$(call POPPY_SIM,$(ECO),wmf_top_tb) +test=eofmid +period_ns=$(SIM_PERIOD))
	$(call sim_run,xcheck_$(ECO)_backpressure,$(call POPPY_SIM,$(ECO),wmf_top_tb) +test=backpressure +period_ns=$(SIM_PERIOD))

eco-equiv: $(ECO_SRC)/.patched
	$(call equiv_run,wmf_top,clk ring_clk,wmf_tile fakeram7_2048x39,tb/models/fakeram7_2048x39.v,$(ECO))

eco-floorplan:
	@mkdir -p $(ECO_BUILD)/logs
	@DESIGN=wmf_top BUILD_DIR=$(ECO_BUILD) CHECK_DEF=$(ECO_BUILD)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(ECO_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|chain|MISS|Error)' $(ECO_BUILD)/logs/check_floorplan.log; exit $$status

eco-vt:
	@mkdir -p $(CHECKS_DIR)/vt
	@DESIGN=wmf_top DATABASE=$(ECO_BUILD)/final.odb MACRO_LIBS="$(VT_TOP_LIBS)" MACROS="$(VT_TOP_MACROS)" JUDGE=1 \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/report_vt.tcl \
	  > $(CHECKS_DIR)/vt/$(ECO).final.log 2>&1; \
	status=$$?; sed -n '/^vt wmf_top: /,$$p' $(CHECKS_DIR)/vt/$(ECO).final.log | grep -E '^(vt |  )' \
	  || tail -5 $(CHECKS_DIR)/vt/$(ECO).final.log; exit $$status

# The chain order check must fail on a top whose chain 0 ends in a clk flop
# behind the ring_clk shifter.
eco-floorplan-fault:
	@mkdir -p $(CHECKS_DIR)/chain_order_fault
	@DATABASE=$(ECO_BUILD)/final.odb MOVED_FLOP='u_collect.valid_delayed$$_DFF_P_' \
	  FAULT_DEF=$(CHECKS_DIR)/chain_order_fault/final.def $(LAYPNR) -no_init -no_splash -threads $(THREADS) \
	  -exit tests/scan/chain_order_fault.tcl > $(CHECKS_DIR)/chain_order_fault/write.log 2>&1 || \
	  { tail -20 $(CHECKS_DIR)/chain_order_fault/write.log; exit 1; }
	@DESIGN=wmf_top BUILD_DIR=$(ECO_BUILD) CHECK_DEF=$(CHECKS_DIR)/chain_order_fault/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(CHECKS_DIR)/chain_order_fault/check.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|chain|MISS|Error)' $(CHECKS_DIR)/chain_order_fault/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^MISS chain 0: .* on clk follows cells on ring_clk' $(CHECKS_DIR)/chain_order_fault/check.log; then \
	    echo "eco-floorplan-fault: the chain order check passed a chain 0 that ends on clk"; exit 1; \
	  fi; \
	  echo "eco-floorplan-fault: the check failed, as it must"
