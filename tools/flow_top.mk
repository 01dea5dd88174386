PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
KLAYOUT ?= klayout

TOP := wmf_top
TOP_BUILD := build/$(TOP)
TOP_ENV := DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  PNR_HOOKS=tools/pnr_hooks.tcl
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
TOP_COMMON := flow/$(TOP)/settings.tcl flow/common/setup.tcl constraints/$(TOP).sdc
TOP_TILE_VIEWS := build/wmf_tile/views/wmf_tile.lef $(foreach corner,ss tt ff,build/wmf_tile/views/wmf_tile_$(corner).lib)

# A stage's stamp holds the sums of its inputs and of the tools, and is
# rewritten only when these change, so a stage is redone for new content
# and never for a new date.
TOP_TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version
define top_stamp
	@mkdir -p $(@D)
	@{ $(TOP_TOOL_VERSIONS); sha256sum $(1); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define top_logged
	@mkdir -p $(TOP_BUILD)/logs
	@echo "$(TOP) $(2)"
	@$(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: FORCE top-synth top-place top-cts top-route top-eco top-vt top-final top-early
FORCE:

# SYNTHESIS
# The tile is a black box, timed by its own slow view.
TOP_SYNTH_IN := tools/synth.tcl designs/$(TOP).json $(TOP_RTL) $(TOP_COMMON) build/wmf_tile/views/wmf_tile_ss.lib

$(TOP_BUILD)/stamps/1_synth: $(TOP_SYNTH_IN) FORCE
	$(call top_stamp,$(TOP_SYNTH_IN))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth
	$(call top_logged,$(TOP_ENV) $(GATESYN) tools/synth.tcl $(TOP) wmf_tile,1_synth)
	@grep -h "\[FLOW-040\]" $(TOP_BUILD)/logs/1_synth.log

# FLOORPLAN
TOP_FLOORPLAN_IN := $(TOP_BUILD)/1_synth.v flow/$(TOP)/floorplan.tcl flow/$(TOP)/pins_release_1_1.tcl $(TOP_COMMON) \
  $(TOP_TILE_VIEWS)

$(TOP_BUILD)/stamps/2_floorplan: $(TOP_FLOORPLAN_IN) FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_IN))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/2_floorplan
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TOP)/floorplan.tcl,2_floorplan)
	@grep -h -e "^outline" -e "^tiles" $(TOP_BUILD)/logs/2_floorplan.log

# POWER GRID
TOP_PDN_IN := $(TOP_BUILD)/2_floorplan.odb flow/$(TOP)/pdn.tcl $(TOP_COMMON)

$(TOP_BUILD)/stamps/3_pdn: $(TOP_PDN_IN) FORCE
	$(call top_stamp,$(TOP_PDN_IN))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/3_pdn
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TOP)/pdn.tcl,3_pdn)

# SCAN FLOP SWAP
TOP_SCAN_IN := $(TOP_BUILD)/3_pdn.odb flow/common/scan_swap.tcl $(TOP_COMMON)

$(TOP_BUILD)/stamps/4_scan: $(TOP_SCAN_IN) FORCE
	$(call top_stamp,$(TOP_SCAN_IN))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/stamps/4_scan
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/common/scan_swap.tcl,4_scan)

# PLACEMENT
TOP_PLACE_IN := $(TOP_BUILD)/4_scan.odb flow/$(TOP)/place.tcl flow/$(TOP)/spare_cover.tcl flow/common/spares.tcl flow/common/spare_cells.tcl flow/$(TOP)/spare_sites.py \
  flow/common/scan_stitch.tcl flow/common/check_clock_gates.tcl flow/common/report_timing.tcl $(TOP_COMMON)

$(TOP_BUILD)/stamps/5_place: $(TOP_PLACE_IN) FORCE
	$(call top_stamp,$(TOP_PLACE_IN))

$(TOP_BUILD)/5_place.odb $(TOP_BUILD)/5_place.def &: $(TOP_BUILD)/stamps/5_place
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TOP)/place.tcl,5_place)
	@cat $(TOP_BUILD)/reports/5_place_summary.txt

# CLOCK TREE
TOP_LAYOUT_COMMON := flow/common/corners.tcl tools/pnr_hooks.tcl flow/common/report_timing.tcl $(TOP_COMMON)
TOP_CTS_IN := $(TOP_BUILD)/5_place.odb flow/$(TOP)/cts.tcl flow/$(TOP)/clock_report.tcl flow/$(TOP)/clock_arrival.tcl \
              flow/$(TOP)/spare_cover.tcl flow/common/spares.tcl flow/common/spare_cells.tcl flow/$(TOP)/spare_sites.py $(TOP_LAYOUT_COMMON)

$(TOP_BUILD)/stamps/6_cts: $(TOP_CTS_IN) FORCE
	$(call top_stamp,$(TOP_CTS_IN))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/stamps/6_cts
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TOP)/cts.tcl,6_cts)
	@cat $(TOP_BUILD)/reports/6_cts_summary.txt $(TOP_BUILD)/reports/6_cts_clock.txt | grep -v "^ "

# ROUTING
TOP_ROUTE_IN := $(TOP_BUILD)/6_cts.odb flow/$(TOP)/route.tcl $(TOP_LAYOUT_COMMON)

$(TOP_BUILD)/stamps/7_route: $(TOP_ROUTE_IN) FORCE
	$(call top_stamp,$(TOP_ROUTE_IN))

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/stamps/7_route
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TOP)/route.tcl,7_route)
	@cat $(TOP_BUILD)/reports/7_groute_repaired_summary.txt

# ECO
# Hold repair on the routed database, timed with extracted wiring.
TOP_ECO_IN := $(TOP_BUILD)/7_route.odb flow/$(TOP)/eco.tcl $(TOP_LAYOUT_COMMON)

$(TOP_BUILD)/stamps/7_eco: $(TOP_ECO_IN) FORCE
	$(call top_stamp,$(TOP_ECO_IN))

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/stamps/7_eco
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TOP)/eco.tcl,7_eco)
	@grep -h -e "^before" -e "^after" -e "^cells added" $(TOP_BUILD)/logs/7_eco.log

# THRESHOLD RECOVERY
# Cells with room at SS go up in threshold after the ECO stage.
TOP_VT_IN := $(TOP_BUILD)/7_eco.odb flow/common/vt_recover.tcl $(TOP_LAYOUT_COMMON)

$(TOP_BUILD)/stamps/8_vt: $(TOP_VT_IN) FORCE
	$(call top_stamp,$(TOP_VT_IN))

$(TOP_BUILD)/8_vt.odb: $(TOP_BUILD)/stamps/8_vt
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/common/vt_recover.tcl,8_vt)
	@grep -h -E "^vt (before|after|swaps)" $(TOP_BUILD)/logs/8_vt.log

# FINAL DATABASE AND GDS
# KLayout merges the cells' and the tile's GDS, and OpenROAD draws the
# picture from the DEF. The small copy is the one kept in runs/.
TOP_FINAL := $(foreach file,final.odb final.def final.v final.spef final.gds,$(TOP_BUILD)/$(file))
TOP_FINAL_IN := $(TOP_BUILD)/8_vt.odb flow/$(TOP)/finish.tcl flow/$(TOP)/clock_report.tcl flow/$(TOP)/clock_arrival.tcl \
  flow/$(TOP)/merge_gds.py build/wmf_tile/final.gds $(TOP_LAYOUT_COMMON)

$(TOP_BUILD)/stamps/final: $(TOP_FINAL_IN) FORCE
	$(call top_stamp,$(TOP_FINAL_IN))

$(TOP_FINAL) &: $(TOP_BUILD)/stamps/final
	@rm -f $(TOP_BUILD)/reports/final_summary.txt
	$(call top_logged,$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TOP)/finish.tcl,final)
	$(call top_logged,$(TOP_ENV) $(KLAYOUT) -zz -r flow/$(TOP)/merge_gds.py,final_gds)
	@cat $(TOP_BUILD)/reports/final_summary.txt

# PICTURES
# OpenROAD draws them from the DEF, since the placer draws none, and the
# spare groups are framed from the boxes that it writes beside each picture.
define top_picture
$$(TOP_BUILD)/stamps/$(1)_picture: $$(TOP_BUILD)/$(1).def flow/common/picture.tcl FORCE
	$$(call top_stamp,$$(TOP_BUILD)/$(1).def flow/common/picture.tcl)

$$(TOP_BUILD)/$(1).png: $$(TOP_BUILD)/stamps/$(1)_picture
	$$(call top_logged,$$(TOP_ENV) STAGE=$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_splash -exit flow/common/picture.tcl,$(1)_picture)
	@convert $$@ -fill none -stroke white -strokewidth 2 -draw "$$$$(cat $$(TOP_BUILD)/$(1).spares.draw)" $$@
endef
$(eval $(call top_picture,5_place))
$(eval $(call top_picture,final))

$(TOP_BUILD)/final_small.png: $(TOP_BUILD)/final.png
	@convert $< -resize 640x400 -colors 64 $@

# CHECKS
top-check: $(TOP_BUILD)/5_place.def
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_ENV) $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(TOP_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|MISS|Error)' $(TOP_BUILD)/logs/check_floorplan.log; exit $$status

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/5_place.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_BUILD)/5_place.def --out $(TOP_BUILD)/early

top-synth: $(TOP_BUILD)/1_synth.v
top-place: $(TOP_BUILD)/5_place.def $(TOP_BUILD)/5_place.png
top-cts: $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(TOP_BUILD)/7_eco.odb
top-vt: $(TOP_BUILD)/8_vt.odb
top-final: $(TOP_FINAL) $(TOP_BUILD)/final.png $(TOP_BUILD)/final_small.png
