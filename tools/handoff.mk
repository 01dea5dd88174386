PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
LAYPNR ?= laypnr
KLAYOUT ?= klayout
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

HANDOFF_LEVELS := wmf_tile wmf_top

HANDOFF_TOP ?= build/wmf_top
HANDOFF_BUILD = $(if $(filter wmf_top,$(1)),$(HANDOFF_TOP),build/$(1))
HANDOFF_RELEASED := $(foreach level,$(HANDOFF_LEVELS),$(foreach file,final.odb final.def final.v final.spef final.gds,$(call HANDOFF_BUILD,$(level))/$(file))) \
  build/wmf_tile/views/wmf_tile.lef $(foreach corner,ss tt ff,build/wmf_tile/views/wmf_tile_$(corner).lib)
HANDOFF_LAYPNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS)

.PHONY: handoff handoff-released handoff-check

# RELEASED DATABASES
# Checked by the shell and never named as prerequisites, so that make can
# not start the flow to remake them.
handoff-released:
	@for file in $(HANDOFF_RELEASED); do \
	  test -f $$file || { echo "handoff: $$file is missing; make flow writes it"; exit 1; }; \
	done

# Runs a step into its log, and shows the end of the log if it fails.
# Arguments: command, log name.
define handoff_step
	@echo "handoff $(2)"
	@$(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(2).log; \
	  echo "handoff: $(2) failed ($(HANDOFF_WORK)/logs/$(2).log)"; exit 1; }
endef

handoff: handoff-released
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) $(HANDOFF_WORK)/logs
	cp build/wmf_tile/final.gds build/wmf_tile/final.v build/wmf_tile/final.spef build/wmf_tile/views/wmf_tile.lef \
	  $(foreach corner,ss tt ff,build/wmf_tile/views/wmf_tile_$(corner).lib) $(HANDOFF_DIR)/wmf_tile/
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef $(HANDOFF_DIR)/wmf_top/
	$(call handoff_step,DESIGN=wmf_top BUILD_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS TIMING_VIEW=1 \
	  VIEWS_DIR=$(HANDOFF_DIR)/wmf_top $(HANDOFF_LAYPNR) -exit flow/handoff/views.tcl,views_wmf_top_ss)
	$(call handoff_step,DESIGN=wmf_top BUILD_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=TT TIMING_VIEW=1 \
	  VIEWS_DIR=$(HANDOFF_DIR)/wmf_top $(HANDOFF_LAYPNR) -exit flow/handoff/views.tcl,views_wmf_top_tt)
	$(call handoff_step,DESIGN=wmf_top BUILD_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=FF TIMING_VIEW=1 \
	  VIEWS_DIR=$(HANDOFF_DIR)/wmf_top $(HANDOFF_LAYPNR) -exit flow/handoff/views.tcl,views_wmf_top_ff)
	@for level in $(HANDOFF_LEVELS); do for mode in func shift; do \
	  echo "handoff sdc_$${level}_$$mode"; \
	  build=build/$$level; [ $$level = wmf_top ] && build=$(HANDOFF_TOP); \
	  DESIGN=$$level BUILD_DIR=$$build PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=$$mode \
	    SDC_OUT=$(HANDOFF_WORK)/$${level}_$$mode.sdc $(HANDOFF_LAYPNR) -exit flow/handoff/write_sdc.tcl \
	    > $(HANDOFF_WORK)/logs/sdc_$${level}_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/sdc_$${level}_$$mode.log; exit 1; }; \
	  python3 flow/handoff/sdc_reasons.py $(HANDOFF_WORK)/$${level}_$$mode.sdc --source constraints/$$level.sdc \
	    --output $(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc --title "$$level constraints in $$mode mode, written from the routed database" || exit 1; \
	done; done
	python3 flow/common/netlist_copy.py build/wmf_tile/final.v $(HANDOFF_WORK)/wmf_tile.v --top wmf_tile
	python3 flow/common/netlist_copy.py $(HANDOFF_TOP)/final.v $(HANDOFF_WORK)/wmf_top.v --top wmf_top
	python3 flow/handoff/scan_def.py $(HANDOFF_WORK)/wmf_tile.v --top wmf_tile --source final.v \
	  --output $(HANDOFF_DIR)/wmf_tile/wmf_tile.scan
	python3 flow/handoff/scan_def.py $(HANDOFF_WORK)/wmf_top.v --top wmf_top --source final.v \
	  --macro wmf_tile=$(HANDOFF_WORK)/wmf_tile.v --output $(HANDOFF_DIR)/wmf_top/wmf_top.scan
	@for level in $(HANDOFF_LEVELS); do \
	  build=build/$$level; [ $$level = wmf_top ] && build=$(HANDOFF_TOP); \
	  python3 flow/spares/inventory.py $$build/final.def --output $(HANDOFF_DIR)/$$level/$${level}_spares.csv || exit 1; \
	done
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) --released $(filter %.odb %.spef,$(HANDOFF_RELEASED))
	$(MAKE) --no-print-directory handoff-check

# READ-BACK
# Every session runs before the verdict. A session that ends in error or
# gives no verdict line fails, whatever it printed.
define handoff_read
	code=0; $(1) > $(HANDOFF_WORK)/check/$(2).log 2>&1 || code=$$?; \
	awk '/^handoff-check /{shown=1; print; next} /^  /{if (shown) print; next} {shown=0}' $(HANDOFF_WORK)/check/$(2).log; \
	if [ $$code -ne 0 ] || ! grep -q '^handoff-check ' $(HANDOFF_WORK)/check/$(2).log; then \
	  echo "handoff-check FAIL session $(2): exit $$code ($(HANDOFF_WORK)/check/$(2).log)"; status=1; \
	fi;
endef

handoff-check:
	@for level in $(HANDOFF_LEVELS); do \
	  test -d $(HANDOFF_DIR)/$$level || { echo "handoff-check: $(HANDOFF_DIR)/$$level is missing; make handoff writes it"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	$(call handoff_read,python3 flow/handoff/manifest.py $(HANDOFF_DIR) --verify,manifest) \
	$(call handoff_read,LEVEL=wmf_tile GDS=$(HANDOFF_DIR)/wmf_tile/final.gds $(KLAYOUT) -zz -r flow/handoff/check_gds.py,gds_wmf_tile) \
	$(call handoff_read,LEVEL=wmf_top GDS=$(HANDOFF_DIR)/wmf_top/final.gds TILE_GDS=$(HANDOFF_DIR)/wmf_tile/final.gds \
	  $(KLAYOUT) -zz -r flow/handoff/check_gds.py,gds_wmf_top) \
	$(call handoff_read,HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_LAYPNR) -exit flow/handoff/check_views.tcl,views) \
	python3 flow/common/netlist_copy.py $(HANDOFF_DIR)/wmf_tile/final.v $(HANDOFF_WORK)/check/wmf_tile.v --top wmf_tile && \
	python3 flow/common/netlist_copy.py $(HANDOFF_DIR)/wmf_top/final.v $(HANDOFF_WORK)/check/wmf_top.v --top wmf_top || \
	  { echo "handoff-check FAIL netlist copies for the scan check"; status=1; }; \
	$(call handoff_read,python3 flow/handoff/scan_def.py $(HANDOFF_WORK)/check/wmf_tile.v --top wmf_tile --source final.v \
	  --compare $(HANDOFF_DIR)/wmf_tile/wmf_tile.scan,scan_wmf_tile) \
	$(call handoff_read,python3 flow/handoff/scan_def.py $(HANDOFF_WORK)/check/wmf_top.v --top wmf_top --source final.v \
	  --macro wmf_tile=$(HANDOFF_WORK)/check/wmf_tile.v --compare $(HANDOFF_DIR)/wmf_top/wmf_top.scan,scan_wmf_top) \
	for level in $(HANDOFF_LEVELS); do \
	  build=build/$$level; [ $$level = wmf_top ] && build=$(HANDOFF_TOP); \
	  $(call handoff_read,python3 flow/spares/inventory.py $$build/final.def --level $$level \
	    --compare $(HANDOFF_DIR)/$$level/$${level}_spares.csv --netlist $(HANDOFF_DIR)/$$level/final.v,spares_$$level) \
	done; \
	for level in $(HANDOFF_LEVELS); do for mode in func shift; do \
	  $(call handoff_read,LEVEL=$$level MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(HANDOFF_LAYPNR) -exit flow/handoff/check_netlist.tcl,netlist_$${level}_$$mode) \
	done; done; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi; \
	echo "handoff-check: PASS"
