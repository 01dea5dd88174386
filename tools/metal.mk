# METAL-ONLY CHANGE OF THE TOP
# The change is made on release 2.1's routed top with every base cell in
# place. Its patches are applied to a copy of the sources, which the
# release's script synthesizes as the change's reference, and the layout
# stage takes the change file onto the routed database.

METAL := wmf_top_metal
METAL_BUILD := build/$(METAL)
METAL_SRC := $(METAL_BUILD)/src
METAL_CHANGE_DIR ?= eco/metal_revision
METAL_PATCHES := $(METAL_CHANGE_DIR)/rtl.patch $(METAL_CHANGE_DIR)/tb.patch $(METAL_CHANGE_DIR)/doc.patch
METAL_CHANGE := $(METAL_CHANGE_DIR)/change.txt
METAL_COPIED := rtl doc tb designs constraints flow
METAL_START := build/wmf_top/final.odb
METAL_ENV := DESIGN=$(TOP) BUILD_DIR=$(METAL_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  PNR_HOOKS=tools/pnr_hooks.tcl METAL_START=$(METAL_START) METAL_CHANGE=$(METAL_CHANGE)

define metal_logged
	@mkdir -p $(METAL_BUILD)/logs
	@echo "$(METAL) $(2)"
	@$(1) > $(METAL_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(METAL_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: metal-source metal-synth metal-stage

# PATCHED SOURCES
# The marker holds the sums of the patched copy, so synthesis is redone
# only when the copy's content changes.
METAL_SOURCE_IN := $(METAL_PATCHES) $(shell find $(METAL_COPIED) -type f 2>/dev/null | sort)

$(METAL_BUILD)/stamps/source: $(METAL_SOURCE_IN) FORCE
	$(call top_stamp,$(METAL_SOURCE_IN))

$(METAL_SRC)/.patched: $(METAL_BUILD)/stamps/source
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(METAL_COPIED) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	ln -s $(abspath build) $(METAL_SRC)/build
	cd $(METAL_SRC) && find $(METAL_COPIED) -type f | sort | xargs sha256sum > .patched

# RELEASE INPUTS
# Files of the release's own flow count in the stamps by their sums but are
# no prerequisites, so that no rule here can start a stage of the release.
METAL_RELEASE_IN := $(METAL_START) $(basename $(METAL_START)).spef build/wmf_tile/final.gds \
  build/wmf_tile/views/wmf_tile_ss.lib

define metal_release_check
	@for file in $(1); do test -f $$file || { echo "$(METAL): $$file is missing, build the release first"; exit 1; }; done
endef

# SYNTHESIS
# The release's script, run in the patched copy, with the tile's slow view.
METAL_SYNTH_IN := $(METAL_SRC)/.patched tools/synth.tcl

$(METAL_BUILD)/stamps/1_synth: $(METAL_SYNTH_IN) FORCE
	$(call metal_release_check,build/wmf_tile/views/wmf_tile_ss.lib)
	$(call top_stamp,$(METAL_SYNTH_IN) build/wmf_tile/views/wmf_tile_ss.lib)

$(METAL_BUILD)/1_synth.v: $(METAL_BUILD)/stamps/1_synth
	$(call metal_logged,(cd $(METAL_SRC) && DESIGN=$(TOP) BUILD_DIR=$(abspath $(METAL_BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  THREADS=$(THREADS) $(GATESYN) $(abspath tools/synth.tcl) $(TOP) wmf_tile),1_synth)
	@grep -h "\[FLOW-040\]" $(METAL_BUILD)/logs/1_synth.log

# METAL STAGE AND GDS
# The stage reads the start's own parasitics for the slack before the change.
METAL_FINAL := $(foreach file,final.odb final.def final.v final.spef final.gds,$(METAL_BUILD)/$(file))
METAL_STAGE_IN := $(METAL_CHANGE) flow/$(METAL)/metal.tcl flow/$(TOP)/merge_gds.py $(TOP_LAYOUT_COMMON)

$(METAL_BUILD)/stamps/metal: $(METAL_STAGE_IN) FORCE
	$(call metal_release_check,$(METAL_RELEASE_IN))
	$(call top_stamp,$(METAL_STAGE_IN) $(METAL_RELEASE_IN))

$(METAL_FINAL) &: $(METAL_BUILD)/stamps/metal
	@rm -f $(METAL_BUILD)/reports/metal_summary.txt
	$(call metal_logged,$(METAL_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(METAL)/metal.tcl,metal)
	$(call metal_logged,$(METAL_ENV) $(KLAYOUT) -zz -r flow/$(TOP)/merge_gds.py,final_gds)
	@cat $(METAL_BUILD)/reports/metal_summary.txt

metal-source: $(METAL_SRC)/.patched
metal-synth: $(METAL_BUILD)/1_synth.v
metal-stage: $(METAL_FINAL)
metal-rehearsal: metal-source metal-synth metal-stage

# SIGN-OFF
metal-signoff: $(METAL_SRC)/.patched
	$(SIGNOFF) run signoff/$(METAL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(METAL)
