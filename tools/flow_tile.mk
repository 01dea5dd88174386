PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

TILE := wmf_tile
TILE_BUILD := build/$(TILE)
TILE_ENV := DESIGN=$(TILE) BUILD_DIR=$(TILE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  PNR_HOOKS=tools/pnr_hooks.tcl
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TILE).json"))["files"]))')
TILE_COMMON := flow/$(TILE)/settings.tcl flow/common/setup.tcl constraints/$(TILE).sdc

# A stage's stamp holds the sums of its inputs and of the tools, and is
# rewritten only when these change, so a stage is redone for new content
# and never for a new date.
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version
define content_stamp
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); sha256sum $(1); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs a step into its log, and shows the end of the log if it fails.
define logged
	@mkdir -p $(TILE_BUILD)/logs
	@echo "$(2)"
	@$(1) > $(TILE_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: FORCE tile-synth tile-place tile-cts tile-route tile-vt tile-final tile-views tile-check tile-early
FORCE:

# SYNTHESIS
TILE_SYNTH_IN := tools/synth.tcl designs/$(TILE).json $(TILE_RTL) $(TILE_COMMON)

$(TILE_BUILD)/stamps/1_synth: $(TILE_SYNTH_IN) FORCE
	$(call content_stamp,$(TILE_SYNTH_IN))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/1_synth
	$(call logged,$(TILE_ENV) $(GATESYN) tools/synth.tcl $(TILE),1_synth)
	@grep -h "\[FLOW-040\]" $(TILE_BUILD)/logs/1_synth.log

# FLOORPLAN
TILE_FLOORPLAN_IN := $(TILE_BUILD)/1_synth.v flow/$(TILE)/floorplan.tcl flow/common/spare_cells.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/2_floorplan: $(TILE_FLOORPLAN_IN) FORCE
	$(call content_stamp,$(TILE_FLOORPLAN_IN))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/2_floorplan
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/floorplan.tcl,2_floorplan)

# POWER GRID
TILE_PDN_IN := $(TILE_BUILD)/2_floorplan.odb flow/$(TILE)/pdn.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/3_pdn: $(TILE_PDN_IN) FORCE
	$(call content_stamp,$(TILE_PDN_IN))

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/stamps/3_pdn
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/pdn.tcl,3_pdn)

# SCAN FLOP SWAP
TILE_SCAN_IN := $(TILE_BUILD)/3_pdn.odb flow/common/scan_swap.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/4_scan: $(TILE_SCAN_IN) FORCE
	$(call content_stamp,$(TILE_SCAN_IN))

$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/stamps/4_scan
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/common/scan_swap.tcl,4_scan)

# PLACEMENT
TILE_PLACE_IN := $(TILE_BUILD)/4_scan.odb flow/$(TILE)/place.tcl flow/common/spares.tcl flow/common/spare_cells.tcl flow/common/scan_stitch.tcl \
  flow/common/check_clock_gates.tcl flow/common/report_timing.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/5_place: $(TILE_PLACE_IN) FORCE
	$(call content_stamp,$(TILE_PLACE_IN))

$(TILE_BUILD)/5_place.odb $(TILE_BUILD)/5_place.def &: $(TILE_BUILD)/stamps/5_place
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/place.tcl,5_place)
	@cat $(TILE_BUILD)/reports/5_place_summary.txt

# CLOCK TREE
TILE_CTS_IN := $(TILE_BUILD)/5_place.odb flow/$(TILE)/cts.tcl flow/common/corners.tcl tools/pnr_hooks.tcl \
  flow/common/report_timing.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/6_cts: $(TILE_CTS_IN) FORCE
	$(call content_stamp,$(TILE_CTS_IN))

$(TILE_BUILD)/6_cts.odb: $(TILE_BUILD)/stamps/6_cts
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/cts.tcl,6_cts)
	@cat $(TILE_BUILD)/reports/6_cts_summary.txt

# ROUTING
TILE_ROUTE_IN := $(TILE_BUILD)/6_cts.odb flow/$(TILE)/route.tcl flow/common/corners.tcl tools/pnr_hooks.tcl \
  flow/common/report_timing.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/7_route: $(TILE_ROUTE_IN) FORCE
	$(call content_stamp,$(TILE_ROUTE_IN))

$(TILE_BUILD)/7_route.odb: $(TILE_BUILD)/stamps/7_route
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/route.tcl,7_route)
	@cat $(TILE_BUILD)/reports/7_groute_repaired_summary.txt

# THRESHOLD RECOVERY
# Cells with room at SS go up in threshold on the routed database.
TILE_VT_IN := $(TILE_BUILD)/7_route.odb flow/common/vt_recover.tcl flow/common/corners.tcl tools/pnr_hooks.tcl \
  flow/common/report_timing.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/8_vt: $(TILE_VT_IN) FORCE
	$(call content_stamp,$(TILE_VT_IN))

$(TILE_BUILD)/8_vt.odb: $(TILE_BUILD)/stamps/8_vt
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/common/vt_recover.tcl,8_vt)
	@grep -h -E "^vt (before|after|swaps)" $(TILE_BUILD)/logs/8_vt.log

# FINAL DATABASE AND GDS
# KLayout merges the cells' GDS.
TILE_FINAL := $(foreach file,final.odb final.def final.v final.spef final.gds,$(TILE_BUILD)/$(file))
TILE_FINAL_IN := $(TILE_BUILD)/8_vt.odb flow/$(TILE)/finish.tcl flow/common/corners.tcl tools/pnr_hooks.tcl \
  flow/common/report_timing.tcl flow/common/merge_gds.py $(TILE_COMMON)

$(TILE_BUILD)/stamps/final: $(TILE_FINAL_IN) FORCE
	$(call content_stamp,$(TILE_FINAL_IN))

$(TILE_FINAL) &: $(TILE_BUILD)/stamps/final
	@rm -f $(TILE_BUILD)/reports/final_summary.txt
	$(call logged,$(TILE_ENV) $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/finish.tcl,final)
	$(call logged,$(TILE_ENV) $(KLAYOUT) -zz -r flow/common/merge_gds.py,final_gds)
	@cat $(TILE_BUILD)/reports/final_summary.txt

# VIEWS
# Each corner's timing view comes from a session of its own, on the final
# database and its extracted parasitics.
TILE_VIEWS := $(TILE_BUILD)/views/$(TILE).lef $(foreach corner,ss tt ff,$(TILE_BUILD)/views/$(TILE)_$(corner).lib)
TILE_VIEWS_IN := $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/$(TILE)/views.tcl $(TILE_COMMON)

$(TILE_BUILD)/stamps/views: $(TILE_VIEWS_IN) FORCE
	$(call content_stamp,$(TILE_VIEWS_IN))

$(TILE_VIEWS) &: $(TILE_BUILD)/stamps/views
	$(call logged,$(TILE_ENV) CORNER=SS TIMING_VIEW=1 $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/views.tcl,views_ss)
	$(call logged,$(TILE_ENV) CORNER=TT TIMING_VIEW=1 $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/views.tcl,views_tt)
	$(call logged,$(TILE_ENV) CORNER=FF TIMING_VIEW=1 $(LAYPNR) -threads $(THREADS) -exit flow/$(TILE)/views.tcl,views_ff)

# PICTURES
# OpenROAD draws them from the DEF, since the placer draws none, and the
# spare groups are framed from the boxes that it writes beside each picture.
define tile_picture
$$(TILE_BUILD)/stamps/$(1)_picture: $$(TILE_BUILD)/$(1).def flow/common/picture.tcl FORCE
	$$(call content_stamp,$$(TILE_BUILD)/$(1).def flow/common/picture.tcl)

$$(TILE_BUILD)/$(1).png: $$(TILE_BUILD)/stamps/$(1)_picture
	$$(call logged,$$(TILE_ENV) STAGE=$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_splash -exit flow/common/picture.tcl,$(1)_picture)
	@convert $$@ -fill none -stroke white -strokewidth 2 -draw "$$$$(cat $$(TILE_BUILD)/$(1).spares.draw)" $$@
endef
$(eval $(call tile_picture,5_place))
$(eval $(call tile_picture,final))

$(TILE_BUILD)/final_small.png: $(TILE_BUILD)/final.png
	@convert $< -resize 560x560 -colors 64 $@

# CHECKS
tile-check: $(TILE_BUILD)/5_place.def
	@mkdir -p $(TILE_BUILD)/logs
	@$(TILE_ENV) $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(TILE_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|MISS|Error)' $(TILE_BUILD)/logs/check_floorplan.log; exit $$status

tile-early: $(TILE_BUILD)/5_place.def
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_BUILD)/5_place.def --out $(TILE_BUILD)/early

tile-synth: $(TILE_BUILD)/1_synth.v
tile-place: $(TILE_BUILD)/5_place.def $(TILE_BUILD)/5_place.png
tile-cts: $(TILE_BUILD)/6_cts.odb
tile-route: $(TILE_BUILD)/7_route.odb
tile-vt: $(TILE_BUILD)/8_vt.odb
tile-final: $(TILE_FINAL) $(TILE_BUILD)/final.png $(TILE_BUILD)/final_small.png
tile-views: $(TILE_VIEWS)
