# ============================================================================
# fabric.mk : fabric top synthesis and layout stages
# ============================================================================

FABRIC_TOP       := cnoc_fabric
FABRIC_DIR       := $(BUILD)/cnoc_fabric
FABRIC_LOGS      := $(FABRIC_DIR)/logs
FABRIC_REPORTS   := $(FABRIC_DIR)/reports
FABRIC_SDC       := constraints/cnoc_fabric_func.sdc
FABRIC_SDC_SHIFT := constraints/cnoc_fabric_shift.sdc
FABRIC_THREADS   := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
FABRIC_PICTURE   := doc/images/cnoc_fabric.png
FABRIC_BUMPS     := signoff/cnoc_fabric.power.toml

# The tile enters the top's synthesis as its slow timing view alone. The
# view's path is fixed, not found, because on a clean build it does not
# exist yet when make reads this file, and the top was then synthesized
# from the tile's RTL (fabric run 08).
FABRIC_PACKAGES  := rtl/cnoc_pkg.sv rtl/fabric/cnoc_site_pkg.sv
FABRIC_OWN_RTL   := $(sort $(wildcard rtl/common/*.sv)) \
                    $(sort $(filter-out rtl/fabric/cnoc_site_pkg.sv,$(wildcard rtl/fabric/*.sv)))

# Placed tile views from the tile flow
FABRIC_TILE_LEF  := $(BUILD)/cnoc_tile/abstract/cnoc_tile.lef
FABRIC_TILE_LIB  := $(BUILD)/cnoc_tile/abstract/cnoc_tile_SS.lib
FABRIC_TILE_VIEWS := $(BUILD)/cnoc_tile/abstract/views.done
FABRIC_RTL       := $(FABRIC_PACKAGES) $(FABRIC_OWN_RTL)

FABRIC_KIT       := flow/common/kit.tcl flow/common/kit_views.tcl
FABRIC_SETTINGS  := flow/fabric/settings.tcl flow/fabric/site_table.tcl
FABRIC_ENV       := DESIGN_NAME=$(FABRIC_TOP) RESULTS_DIR=$(FABRIC_DIR) REPORTS_DIR=$(FABRIC_REPORTS) \
                    SDC_FILE=$(FABRIC_SDC) NUM_CORES=$(FABRIC_THREADS) \
                    TILE_LEF=$(FABRIC_TILE_LEF) TILE_LIB=$(FABRIC_TILE_LIB)

.PHONY: fabric-synth fabric-floorplan fabric-place fabric-cts fabric-route fabric-eco fabric-final
.PHONY: fabric-picture fabric-bumps fabric-sites
.PHONY: fabric-stamp-check

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone only when the sha256 of its inputs changes. The stamp
# recipe runs every time but rewrites the stamp only on a change, through
# a file of its own process, so that makes run side by side do not race.
# $(1): stamp file, $(2): input files, $(3): settings text
define FABRIC_STAMP
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# $(1): log name, $(2): command
define FABRIC_RUN
	@mkdir -p $(FABRIC_LOGS) $(FABRIC_REPORTS)
	@start=$$(date +%s); \
	if ! $(2) > $(FABRIC_LOGS)/$(1).log 2>&1; then \
	    tail -n 25 $(FABRIC_LOGS)/$(1).log; echo "$(1): failed, see $(FABRIC_LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(FABRIC_LOGS)/$(1).log
endef

fabric-stamp-check:

# ----------------------------------------------------------------------------
# Site table
# ----------------------------------------------------------------------------

# Regenerates the straps package and the layout table, and fails when the
# copies in the checkout differ from what the generator gives
FABRIC_SITE_FILES := rtl/fabric/cnoc_site_pkg.sv flow/fabric/site_table.tcl

fabric-sites:
	@mkdir -p $(FABRIC_DIR)/committed
	@cp $(FABRIC_SITE_FILES) $(FABRIC_DIR)/committed/
	tclsh flow/fabric/sites.tcl
	@for file in $(FABRIC_SITE_FILES); do \
	    cmp -s $$file $(FABRIC_DIR)/committed/$$(basename $$file) || { echo "fabric-sites: $$file changed"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

FABRIC_SYNTH_SCRIPT := tools/fabric_synth.tcl
FABRIC_SYNTH_INPUTS := $(FABRIC_RTL) $(FABRIC_SDC) $(FABRIC_SYNTH_SCRIPT) $(TOOLS_SYNTH_SCRIPT) $(FABRIC_KIT) \
                       $(FABRIC_TILE_LIB)

$(FABRIC_DIR)/1_synth.stamp: fabric-stamp-check $(FABRIC_TILE_VIEWS)
	$(call FABRIC_STAMP,$@,$(FABRIC_SYNTH_INPUTS),$(FABRIC_TOP) $(FABRIC_RTL))

$(FABRIC_DIR)/1_synth.v: $(FABRIC_DIR)/1_synth.stamp
	@rm -f $@
	@printf '%s\n' $(FABRIC_RTL) > $(FABRIC_DIR)/1_synth.f
	$(call FABRIC_RUN,1_synth,SYNTH_THREADS=$(FABRIC_THREADS) $(TOOLS_SYNTH) $(FABRIC_SYNTH_SCRIPT) \
	    $(FABRIC_TOP) $(FABRIC_DIR)/1_synth.f $(FABRIC_SDC) $(FABRIC_DIR) $(FABRIC_TILE_LIB))

fabric-synth: $(FABRIC_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

FABRIC_FLOORPLAN_INPUTS := $(FABRIC_DIR)/1_synth.v $(FABRIC_SDC) $(FABRIC_KIT) $(FABRIC_SETTINGS) \
                           $(FABRIC_TILE_LEF) $(FABRIC_TILE_LIB) flow/fabric/floorplan.tcl \
                           flow/fabric/pins.tcl flow/fabric/pdn.tcl flow/fabric/bump_sites.tcl \
                           flow/fabric/area_report.tcl flow/common/scan_swap.tcl

$(FABRIC_DIR)/2_floorplan.stamp: $(FABRIC_DIR)/1_synth.v fabric-stamp-check
	$(call FABRIC_STAMP,$@,$(FABRIC_FLOORPLAN_INPUTS),)

$(FABRIC_DIR)/2_floorplan.odb: $(FABRIC_DIR)/2_floorplan.stamp $(FABRIC_TILE_LEF)
	@rm -f $@ $(FABRIC_DIR)/2_floorplan.def
	$(call FABRIC_RUN,2_floorplan,$(FABRIC_ENV) $(TOOLS_PNR_RUN) flow/fabric/floorplan.tcl)
	@cat $(FABRIC_REPORTS)/2_floorplan.rpt

fabric-floorplan: $(FABRIC_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

FABRIC_PLACE_INPUTS := $(FABRIC_DIR)/2_floorplan.def $(FABRIC_SDC) $(FABRIC_KIT) $(FABRIC_SETTINGS) \
                       $(FABRIC_TILE_LEF) $(FABRIC_TILE_LIB) flow/fabric/place.tcl \
                       flow/fabric/area_report.tcl flow/common/scan_stitch.tcl

$(FABRIC_DIR)/3_place.stamp: $(FABRIC_DIR)/2_floorplan.odb fabric-stamp-check
	$(call FABRIC_STAMP,$@,$(FABRIC_PLACE_INPUTS),)

$(FABRIC_DIR)/3_place.odb: $(FABRIC_DIR)/3_place.stamp
	@rm -f $@ $(FABRIC_DIR)/3_place.def
	$(call FABRIC_RUN,3_place,$(FABRIC_ENV) $(TOOLS_PNR_RUN) flow/fabric/place.tcl)
	@cat $(FABRIC_REPORTS)/3_place_summary.rpt

fabric-place: $(FABRIC_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

FABRIC_VIEWS      := flow/fabric/views.tcl flow/common/kit.tcl flow/common/kit_corners.tcl \
                     flow/common/timing_summary.tcl $(FABRIC_TILE_LEF) \
                     $(BUILD)/cnoc_tile/abstract/cnoc_tile_SS.lib $(BUILD)/cnoc_tile/abstract/cnoc_tile_FF.lib
FABRIC_CTS_INPUTS := $(FABRIC_DIR)/3_place.def $(FABRIC_SDC) $(FABRIC_VIEWS) $(FABRIC_SETTINGS) flow/fabric/cts.tcl \
                     flow/fabric/strip.tcl flow/fabric/area_report.tcl flow/fabric/hold_zone.tcl

$(FABRIC_DIR)/4_cts.stamp: $(FABRIC_DIR)/3_place.odb fabric-stamp-check
	$(call FABRIC_STAMP,$@,$(FABRIC_CTS_INPUTS),)

$(FABRIC_DIR)/4_cts.odb: $(FABRIC_DIR)/4_cts.stamp
	@rm -f $@ $(FABRIC_DIR)/4_cts.def
	$(call FABRIC_RUN,4_cts,$(FABRIC_ENV) $(TOOLS_PNR_RUN) flow/fabric/cts.tcl)
	@cat $(FABRIC_REPORTS)/4_cts_summary.rpt

fabric-cts: $(FABRIC_DIR)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

FABRIC_ROUTE_INPUTS := $(FABRIC_DIR)/4_cts.def $(FABRIC_SDC) $(FABRIC_VIEWS) $(FABRIC_SETTINGS) flow/fabric/route.tcl \
                       flow/fabric/detailed_route.tcl flow/fabric/electrical.tcl flow/fabric/strip.tcl \
                       flow/fabric/area_report.tcl scripts/congestion_gate.tcl

$(FABRIC_DIR)/5_route.stamp: $(FABRIC_DIR)/4_cts.odb fabric-stamp-check
	$(call FABRIC_STAMP,$@,$(FABRIC_ROUTE_INPUTS),)

$(FABRIC_DIR)/5_route.odb: $(FABRIC_DIR)/5_route.stamp
	@rm -f $@ $(FABRIC_DIR)/5_route.def
	$(call FABRIC_RUN,5_route,$(FABRIC_ENV) $(TOOLS_PNR_RUN) flow/fabric/route.tcl)
	@cat $(FABRIC_REPORTS)/5_route_summary.rpt

fabric-route: $(FABRIC_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

FABRIC_ECO_INPUTS := $(FABRIC_DIR)/5_route.def $(FABRIC_SDC) $(FABRIC_VIEWS) $(FABRIC_SETTINGS) flow/fabric/eco.tcl \
                     flow/fabric/detailed_route.tcl flow/fabric/electrical.tcl flow/fabric/strip.tcl \
                     flow/fabric/area_report.tcl flow/fabric/hold_zone.tcl

$(FABRIC_DIR)/5_eco.stamp: $(FABRIC_DIR)/5_route.odb fabric-stamp-check
	$(call FABRIC_STAMP,$@,$(FABRIC_ECO_INPUTS),)

# Passes until one is closed (its report 5_eco_N_closing.rpt): wires that a
# pass lays again round its new cells can come out longer and leave a driver
# too weak (a BUFx2 on 46 fF, -49.0 ps after one pass in fabric run 17's
# trial; a link of two buffers from 45 to 196 um after the second pass in
# fabric run 18's first trial), and the next pass mends them. The last pass
# is copied to 5_eco.
FABRIC_ECO_PASSES := 4

$(FABRIC_DIR)/5_eco.odb: $(FABRIC_DIR)/5_eco.stamp
	@rm -f $@ $(FABRIC_DIR)/5_eco.def $(FABRIC_DIR)/5_eco.spef $(FABRIC_DIR)/5_eco_[0-9].* $(FABRIC_REPORTS)/5_eco_[0-9]_*
	@mkdir -p $(FABRIC_LOGS) $(FABRIC_REPORTS)
	@from=5_route; \
	for pass in $$(seq 1 $(FABRIC_ECO_PASSES)); do \
	    to=5_eco_$$pass; start=$$(date +%s); \
	    if ! $(FABRIC_ENV) ECO_FROM=$$from ECO_TO=$$to $(TOOLS_PNR_RUN) flow/fabric/eco.tcl > $(FABRIC_LOGS)/$$to.log 2>&1; then \
	        tail -n 25 $(FABRIC_LOGS)/$$to.log; echo "$$to: failed, see $(FABRIC_LOGS)/$$to.log"; exit 1; \
	    fi; \
	    echo "$$to: done in $$(( $$(date +%s) - start )) s" | tee -a $(FABRIC_LOGS)/$$to.log; \
	    cat $(FABRIC_REPORTS)/$${to}_closing.rpt; \
	    from=$$to; \
	    if grep -q '^closed *1$$' $(FABRIC_REPORTS)/$${to}_closing.rpt; then break; fi; \
	done; \
	grep -q '^closed *1$$' $(FABRIC_REPORTS)/$${from}_closing.rpt || echo "5_eco: $$from is the last pass and is not closed"; \
	for suffix in odb def spef; do cp $(FABRIC_DIR)/$$from.$$suffix $(FABRIC_DIR)/5_eco.$$suffix; done; \
	for report in summary setup_SS setup_FF hold_SS hold_FF electrical electrical_closing closing drc; do \
	    cp $(FABRIC_REPORTS)/$${from}_$$report.rpt $(FABRIC_REPORTS)/5_eco_$$report.rpt; \
	done; \
	echo "5_eco: $$from"
	@cat $(FABRIC_REPORTS)/5_eco_summary.rpt

fabric-eco: $(FABRIC_DIR)/5_eco.odb

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

FABRIC_TILE_GDS     := $(BUILD)/cnoc_tile/6_final.gds
FABRIC_FINAL_INPUTS := $(FABRIC_DIR)/5_eco.def $(FABRIC_VIEWS) $(FABRIC_SETTINGS) flow/fabric/final.tcl flow/fabric/detailed_route.tcl \
                       flow/fabric/final_timing.tcl $(FABRIC_SDC) $(FABRIC_SDC_SHIFT) \
                       flow/fabric/gds_merge.py $(FABRIC_TILE_GDS)

$(FABRIC_DIR)/6_final.stamp: $(FABRIC_DIR)/5_eco.odb fabric-stamp-check
	$(call FABRIC_STAMP,$@,$(FABRIC_FINAL_INPUTS),)

# $(1): mode
FABRIC_FINAL_TIMING = $(FABRIC_ENV) SDC_FILE=constraints/cnoc_fabric_$(1).sdc MODE=$(1) \
                      $(TOOLS_PNR_RUN) flow/fabric/final_timing.tcl

# The GDS is written last, so that a failed step leaves the stage undone
$(FABRIC_DIR)/6_final.gds: $(FABRIC_DIR)/6_final.stamp
	@rm -f $@ $(FABRIC_DIR)/6_final.def $(FABRIC_DIR)/6_final.odb
	$(call FABRIC_RUN,6_final,$(FABRIC_ENV) $(TOOLS_PNR_RUN) flow/fabric/final.tcl)
	$(call FABRIC_RUN,6_final_func,$(call FABRIC_FINAL_TIMING,func))
	$(call FABRIC_RUN,6_final_shift,$(call FABRIC_FINAL_TIMING,shift))
	$(call FABRIC_RUN,6_final_gds,MERGE_DEF=$(FABRIC_DIR)/6_final.def MERGE_GDS=$@.part \
	    MERGE_TILE_LEF=$(FABRIC_TILE_LEF) MERGE_TILE_GDS=$(FABRIC_TILE_GDS) $(PYTHON_EXE) flow/fabric/gds_merge.py)
	@mv $@.part $@
	@cat $(FABRIC_REPORTS)/6_final_checks.rpt $(FABRIC_REPORTS)/6_final_func_summary.rpt \
	    $(FABRIC_REPORTS)/6_final_shift_summary.rpt

fabric-final: $(FABRIC_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Bumps for sign-off
# ----------------------------------------------------------------------------

# Generated by flow/fabric/bumps.tcl (make fabric-bumps), which fails when
# the copy in the checkout differs from what the generator gives
fabric-bumps:
	@mkdir -p $(FABRIC_DIR)/committed
	@cp $(FABRIC_BUMPS) $(FABRIC_DIR)/committed/
	tclsh flow/fabric/bumps.tcl
	@cmp -s $(FABRIC_BUMPS) $(FABRIC_DIR)/committed/$(notdir $(FABRIC_BUMPS)) || \
	    { echo "fabric-bumps: $(FABRIC_BUMPS) changed"; exit 1; }

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Generated from the final top by flow/fabric/picture.tcl (make fabric-picture)
fabric-picture: $(FABRIC_DIR)/6_final.gds
	@mkdir -p $(dir $(FABRIC_PICTURE))
	$(call FABRIC_RUN,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FABRIC_DIR)/6_final.def \
	    PICTURE_FILE=$(FABRIC_DIR)/6_final_full.png TILE_LEF=$(FABRIC_TILE_LEF) \
	    openroad -no_splash -exit flow/fabric/picture.tcl)
	convert $(FABRIC_DIR)/6_final_full.png -resize 900x900 -colors 64 $(FABRIC_PICTURE)
