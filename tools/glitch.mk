# GLITCH ESTIMATE

GLITCH_NETLIST    ?= build/wmf_tile/final.v
GLITCH_SPEF       ?= build/wmf_tile/final.spef
GLITCH_OUT        ?= build/glitch/r2_0
GLITCH_BEFORE_DIR ?= build/release_1_1/src/build/wmf_tile
GLITCH_BEFORE_OUT ?= build/glitch/r1_1
GLITCH_BAD_DIR    ?= build/glitch/bad

# WINDOW
# The stream run returns a result every 25 cycles from edge 127 to 1627,
# so the pipeline is full from edge 400 for 1000 edges.
GLITCH_FROM       ?= 400
GLITCH_CYCLES     ?= 1000
GLITCH_SEED       ?= 1
GLITCH_THREADS    ?= 4
GLITCH_MTM        ?= max

# TOOLS AND KIT
GLITCH_POPPY      ?= poppy
GLITCH_STA        ?= sta
GLITCH_PYTHON     ?= python3
GLITCH_SDC        ?= constraints/wmf_tile.sdc
GLITCH_PLATFORM   ?= /opt/orfs/flow/platforms/asap7

GLITCH_GROUPS := SEQ INVBUF SIMPLE AO OA
GLITCH_LIBS = $(foreach vt,R L,$(foreach group,$(GLITCH_GROUPS),\
  $(firstword $(sort $(wildcard $(GLITCH_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))))
GLITCH_MODELS = $(foreach group,$(GLITCH_GROUPS),\
  $(firstword $(wildcard $(GLITCH_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)))

# SIMULATION
# Every run starts from the project root, because the bench reads
# tests/cases/ from there.
GLITCH_SIM = $(GLITCH_POPPY) sim $(1)/cells.v $(1)/netlist.v tb/wmf_tile_tb.sv flow/glitch/glitch_top.v \
  --timescale 1ns/1ps --threads $(GLITCH_THREADS) --top glitch_top --seed $(GLITCH_SEED) \
  +test=stream +glitch_from=$(GLITCH_FROM) +glitch_cycles=$(GLITCH_CYCLES)

GLITCH_FILES := start netlist.v cells.v tt.sdf loads.txt sdf.log zero.vcd zero.log \
  delayed.vcd delayed.log violations.tsv timing_checks.txt nets.csv summary.txt summary.json

.PHONY: glitch glitch-before glitch-bad-input

# ONE LAYOUT
# Arguments: netlist, parasitics, output folder, label.
# The annotated run ends in BENCH FAIL, because the bench fails every tile
# output that moves away from the ideal clock edge, as all of them do with
# clock-to-output delays. Any other bench error or simulator error fails
# the rule, and the counting script checks that the two runs hold the same
# values before every edge of the window. Poppy's -tchk_report is turned
# into timing_checks.txt, a plain list of time, instance and check, so that
# the counting script does not depend on the report's layout.
define glitch_run
	@for file in $(1) $(2) $(GLITCH_SDC); do \
	  test -f $$file || { echo "glitch $(4): FAIL, no file $$file"; exit 1; }; done
	@test $(words $(GLITCH_LIBS)) -eq $(words $(GLITCH_GROUPS) $(GLITCH_GROUPS)) && \
	  test $(words $(GLITCH_MODELS)) -eq $(words $(GLITCH_GROUPS)) || \
	  { echo "glitch $(4): FAIL, TT Liberty files or cell models missing under $(GLITCH_PLATFORM)"; exit 1; }
	@for tool in $(GLITCH_POPPY) $(GLITCH_STA) $(GLITCH_PYTHON); do \
	  command -v $$tool > /dev/null || { echo "glitch $(4): FAIL, no $$tool"; exit 1; }; done
	@mkdir -p $(3) && rm -f $(addprefix $(3)/,$(GLITCH_FILES)) && date +%s > $(3)/start

	@echo "glitch $(4): netlist and cell models"
	@$(GLITCH_PYTHON) flow/common/netlist_copy.py $(1) $(3)/netlist.v --top wmf_tile && \
	$(GLITCH_PYTHON) flow/glitch/cells.py $(3)/netlist.v --top wmf_tile $(addprefix --models ,$(GLITCH_MODELS)) \
	  -o $(3)/cells.v || { echo "glitch $(4): FAIL, netlist or cell models"; exit 1; }

	@echo "glitch $(4): SDF and loads at TT"
	@env GLITCH_NETLIST=$(3)/netlist.v GLITCH_SPEF=$(2) GLITCH_LIBS="$(GLITCH_LIBS)" GLITCH_SDC=$(GLITCH_SDC) \
	  GLITCH_TOP=wmf_tile GLITCH_SDF=$(3)/tt.sdf GLITCH_LOADS=$(3)/loads.txt \
	  $(GLITCH_STA) -no_init -no_splash -threads $(GLITCH_THREADS) -exit flow/glitch/write_sdf.tcl \
	  > $(3)/sdf.log 2>&1 && grep -q '^GLITCH SDF written' $(3)/sdf.log && test -s $(3)/tt.sdf && \
	  test -s $(3)/loads.txt && \
	  test $$(sed -n '/register paths at this corner/,$$p' $(3)/sdf.log | grep -cE '\((MET|VIOLATED)\)$$') -eq 2 || \
	  { grep -v '^Warning' $(3)/sdf.log | tail -20; echo "glitch $(4): FAIL, SDF ($(3)/sdf.log)"; exit 1; }
	@sed -n '/register paths at this corner/,$$p' $(3)/sdf.log | grep -E '\((MET|VIOLATED)\)$$'

	@echo "glitch $(4): zero-delay run"
	@$(call GLITCH_SIM,$(3)) -nospecify +glitch_vcd=$(3)/zero.vcd > $(3)/zero.log 2>&1 ; code=$$? ; \
	  [ $$code -eq 0 ] && grep -q 'GLITCH WINDOW closed' $(3)/zero.log && test -s $(3)/zero.vcd && \
	  ! grep -Eq '(^|: )error:' $(3)/zero.log && \
	  [ "$$(grep -v '^\s*$$' $(3)/zero.log | tail -n 1)" = "BENCH PASS" ] || \
	  { tail -20 $(3)/zero.log; echo "glitch $(4): FAIL, zero-delay run, exit $$code ($(3)/zero.log)"; exit 1; } ; \
	  grep -E '^[0-9]+ results checked' $(3)/zero.log

	@echo "glitch $(4): annotated run ($(GLITCH_MTM) delays)"
	@$(call GLITCH_SIM,$(3)) -sdf $(GLITCH_MTM):glitch_top.bench.dut=$(3)/tt.sdf \
	  -tchk_report $(3)/violations.tsv +glitch_vcd=$(3)/delayed.vcd > $(3)/delayed.log 2>&1 ; code=$$? ; \
	  grep '^\[sdf\]' $(3)/delayed.log | head -1 ; \
	  { [ $$code -eq 0 ] || { [ $$code -eq 1 ] && grep -q '^BENCH FAIL$$' $(3)/delayed.log ; } ; } && \
	  grep -q 'GLITCH WINDOW closed' $(3)/delayed.log && grep -Eq '^[0-9]+ results checked' $(3)/delayed.log && \
	  test -s $(3)/delayed.vcd && test -f $(3)/violations.tsv && \
	  grep -Eq '^\[sdf\] .*\(0 not found, 0 CELLTYPE mismatch\).* 0 unresolved\).*parse errors 0' $(3)/delayed.log && \
	  ! grep -Eq '(^|: )error:' $(3)/delayed.log && \
	  ! grep '^ERROR' $(3)/delayed.log | grep -v 'a tile output changed away from the clock edge' | grep -q . || \
	  { tail -20 $(3)/delayed.log; echo "glitch $(4): FAIL, annotated run, exit $$code ($(3)/delayed.log)"; exit 1; } ; \
	  grep -E '^[0-9]+ results checked|^\[tchk\]' $(3)/delayed.log

	@awk -F '\t' -v OFS='\t' \
	  'NR == 1 { if ($$1 != "t" || $$2 != "instance" || $$4 != "check") exit 2; print "time_ps", "instance", "check"; next } \
	  NF < 4 || $$1 !~ /^[0-9]+$$/ { exit 2 } { print $$1, $$2, $$4 } END { if (NR == 0) exit 2 }' \
	  $(3)/violations.tsv > $(3)/timing_checks.txt || \
	  { echo "glitch $(4): FAIL, timing-check report ($(3)/violations.tsv)"; exit 1; }

	@echo "glitch $(4): counting"
	@$(GLITCH_PYTHON) flow/glitch/glitch_share.py --netlist $(3)/netlist.v --cells $(3)/cells.v --spef $(2) \
	  --loads $(3)/loads.txt --zero $(3)/zero.vcd --delayed $(3)/delayed.vcd --timing-checks $(3)/timing_checks.txt \
	  --label "$(4)" -o $(3) || { echo "glitch $(4): FAIL, counting"; exit 1; }
	@echo "glitch $(4): PASS in $$(( $$(date +%s) - $$(cat $(3)/start) )) s ($(3)/summary.txt)"
endef

glitch:
	$(call glitch_run,$(GLITCH_NETLIST),$(GLITCH_SPEF),$(GLITCH_OUT),release 2.0)

glitch-before:
	$(call glitch_run,$(GLITCH_BEFORE_DIR)/final.v,$(GLITCH_BEFORE_DIR)/final.spef,$(GLITCH_BEFORE_OUT),release 1.1)

# BAD INPUT
# The counting script must fail on a VCD without pair-unit nets: the RTL
# run of the same window, counted against the release 1.1 run's files.
GLITCH_RTL_FILES = $(GLITCH_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/wmf_tile.json"))["files"]))'

glitch-bad-input:
	@for file in $(GLITCH_BEFORE_OUT)/netlist.v $(GLITCH_BEFORE_OUT)/cells.v $(GLITCH_BEFORE_OUT)/zero.vcd \
	  $(GLITCH_BEFORE_OUT)/timing_checks.txt $(GLITCH_BEFORE_DIR)/final.spef; do \
	  test -f $$file || { echo "glitch bad input: FAIL, no file $$file (make glitch-before first)"; exit 1; }; done
	@mkdir -p $(GLITCH_BAD_DIR) && rm -rf $(GLITCH_BAD_DIR)/rtl.vcd $(GLITCH_BAD_DIR)/rtl.log \
	  $(GLITCH_BAD_DIR)/share.log $(GLITCH_BAD_DIR)/out

	@echo "glitch bad input: RTL run"
	@files=$$($(GLITCH_RTL_FILES)) && test -n "$$files" || \
	  { echo "glitch bad input: FAIL, no RTL files in designs/wmf_tile.json"; exit 1; } ; \
	$(GLITCH_POPPY) sim tb/models/ICGx1_ASAP7_75t_R.v tb/models/AND2x2_ASAP7_75t_R.v $$files \
	  tb/wmf_tile_tb.sv flow/glitch/glitch_top.v --timescale 1ns/1ps --threads $(GLITCH_THREADS) \
	  --top glitch_top --seed $(GLITCH_SEED) +test=stream +glitch_from=$(GLITCH_FROM) \
	  +glitch_cycles=$(GLITCH_CYCLES) +glitch_vcd=$(GLITCH_BAD_DIR)/rtl.vcd > $(GLITCH_BAD_DIR)/rtl.log 2>&1 && \
	  grep -q 'GLITCH WINDOW closed' $(GLITCH_BAD_DIR)/rtl.log && test -s $(GLITCH_BAD_DIR)/rtl.vcd && \
	  [ "$$(grep -v '^\s*$$' $(GLITCH_BAD_DIR)/rtl.log | tail -n 1)" = "BENCH PASS" ] || \
	  { tail -5 $(GLITCH_BAD_DIR)/rtl.log; echo "glitch bad input: FAIL, RTL run ($(GLITCH_BAD_DIR)/rtl.log)"; exit 1; }

	@echo "glitch bad input: counting"
	@$(GLITCH_PYTHON) flow/glitch/glitch_share.py --netlist $(GLITCH_BEFORE_OUT)/netlist.v \
	  --cells $(GLITCH_BEFORE_OUT)/cells.v --spef $(GLITCH_BEFORE_DIR)/final.spef \
	  --zero $(GLITCH_BEFORE_OUT)/zero.vcd --delayed $(GLITCH_BAD_DIR)/rtl.vcd \
	  --timing-checks $(GLITCH_BEFORE_OUT)/timing_checks.txt -o $(GLITCH_BAD_DIR)/out \
	  > $(GLITCH_BAD_DIR)/share.log 2>&1 ; code=$$? ; cat $(GLITCH_BAD_DIR)/share.log ; \
	  if [ $$code -eq 1 ] && grep -q '^glitch: FAIL, .*: no pair-unit nets in scope' $(GLITCH_BAD_DIR)/share.log ; then \
	    echo "glitch bad input: PASS (the script failed, exit $$code)" ; \
	  else echo "glitch bad input: FAIL (exit $$code)" ; exit 1 ; fi
