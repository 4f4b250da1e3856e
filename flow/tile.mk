# ============================================================================
# tile.mk : router tile synthesis and layout stages
# ============================================================================

TILE_TOP       := cnoc_tile
TILE_DIR       := $(BUILD)/cnoc_tile
TILE_LOGS      := $(TILE_DIR)/logs
TILE_REPORTS   := $(TILE_DIR)/reports
TILE_RTL       := rtl/cnoc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC       := constraints/cnoc_tile_func.sdc
TILE_THREADS   := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
TILE_PICTURE   := doc/images/cnoc_tile.png
TILE_PICTURE_PLACED := doc/images/cnoc_tile_placed.png

TILE_KIT       := flow/common/kit.tcl flow/common/kit_views.tcl
TILE_ENV       := DESIGN_NAME=$(TILE_TOP) RESULTS_DIR=$(TILE_DIR) REPORTS_DIR=$(TILE_REPORTS) \
                  SDC_FILE=$(TILE_SDC) NUM_CORES=$(TILE_THREADS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-picture
.PHONY: tile-power-sources tile-picture-placed
.PHONY: tile-vt-share tile-check-floorplan tile-check-band tile-check-abstract tile-check-abstract-case
.PHONY: tile-check-cases tile-stamp-check tile-clock-slew tile-clock-slew-case

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone only when the sha256 of its inputs changes. The stamp
# recipe runs every time but rewrites the stamp only on a change, through
# a file of its own process, so that makes run side by side do not race.
# $(1): stamp file, $(2): input files, $(3): settings text
define TILE_STAMP
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# $(1): log name, $(2): command
define TILE_RUN
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS); start=$$(date +%s); \
	if ! $(2) > $(TILE_LOGS)/$(1).log 2>&1; then \
	    tail -n 25 $(TILE_LOGS)/$(1).log; echo "$(1): failed, see $(TILE_LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(TILE_LOGS)/$(1).log
endef

tile-stamp-check:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) $(TOOLS_SYNTH_SCRIPT) $(TILE_KIT)

$(TILE_DIR)/1_synth.stamp: tile-stamp-check
	$(call TILE_STAMP,$@,$(TILE_SYNTH_INPUTS),$(TILE_TOP) $(TILE_RTL))

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.stamp
	@rm -f $@
	@printf '%s\n' $(TILE_RTL) > $(TILE_DIR)/1_synth.f
	$(call TILE_RUN,1_synth,$(TOOLS_SYNTH_RUN) $(TILE_TOP) $(TILE_DIR)/1_synth.f $(TILE_SDC) $(TILE_DIR))

tile-synth: $(TILE_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

TILE_FLOORPLAN_INPUTS := $(TILE_DIR)/1_synth.v $(TILE_SDC) $(TILE_KIT) flow/tile/settings.tcl \
                         flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/guide.tcl flow/tile/pdn.tcl \
                         flow/common/scan_swap.tcl

$(TILE_DIR)/2_floorplan.stamp: $(TILE_DIR)/1_synth.v tile-stamp-check
	$(call TILE_STAMP,$@,$(TILE_FLOORPLAN_INPUTS),)

$(TILE_DIR)/2_floorplan.def: $(TILE_DIR)/2_floorplan.stamp
	@rm -f $@ $(TILE_DIR)/2_floorplan.odb
	$(call TILE_RUN,2_floorplan,$(TILE_ENV) $(TOOLS_PNR_RUN) flow/tile/floorplan.tcl)

tile-floorplan: $(TILE_DIR)/2_floorplan.def

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

TILE_PLACE_INPUTS := $(TILE_DIR)/2_floorplan.def $(TILE_SDC) $(TILE_KIT) flow/tile/settings.tcl \
                     flow/tile/place.tcl flow/common/scan_stitch.tcl

$(TILE_DIR)/3_place.stamp: $(TILE_DIR)/2_floorplan.def tile-stamp-check
	$(call TILE_STAMP,$@,$(TILE_PLACE_INPUTS),)

$(TILE_DIR)/3_place.def: $(TILE_DIR)/3_place.stamp
	@rm -f $@ $(TILE_DIR)/3_place.odb
	$(call TILE_RUN,3_place,$(TILE_ENV) $(TOOLS_PNR_RUN) flow/tile/place.tcl)
	@cat $(TILE_REPORTS)/3_place_summary.rpt

tile-place: $(TILE_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

TILE_CTS_INPUTS := $(TILE_DIR)/3_place.def $(TILE_SDC) $(TILE_KIT) flow/common/kit_corners.tcl \
                   flow/common/timing_summary.tcl flow/tile/settings.tcl flow/tile/cts.tcl

$(TILE_DIR)/4_cts.stamp: $(TILE_DIR)/3_place.def tile-stamp-check
	$(call TILE_STAMP,$@,$(TILE_CTS_INPUTS),)

$(TILE_DIR)/4_cts.def: $(TILE_DIR)/4_cts.stamp
	@rm -f $@ $(TILE_DIR)/4_cts.odb
	$(call TILE_RUN,4_cts,$(TILE_ENV) $(TOOLS_PNR_RUN) flow/tile/cts.tcl)
	@cat $(TILE_REPORTS)/4_cts_summary.rpt

tile-cts: $(TILE_DIR)/4_cts.def

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

TILE_ROUTE_INPUTS := $(TILE_DIR)/4_cts.def $(TILE_SDC) $(TILE_KIT) flow/common/kit_corners.tcl \
                     flow/common/timing_summary.tcl flow/tile/settings.tcl flow/tile/route.tcl \
                     flow/tile/pin_band.tcl

$(TILE_DIR)/5_route.stamp: $(TILE_DIR)/4_cts.def tile-stamp-check
	$(call TILE_STAMP,$@,$(TILE_ROUTE_INPUTS),)

$(TILE_DIR)/5_route.def: $(TILE_DIR)/5_route.stamp
	@rm -f $@ $(TILE_DIR)/5_route.odb
	$(call TILE_RUN,5_route,$(TILE_ENV) $(TOOLS_PNR_RUN) flow/tile/route.tcl)
	@cat $(TILE_REPORTS)/5_route_summary.rpt

tile-route: $(TILE_DIR)/5_route.def

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

TILE_FINAL_INPUTS := $(TILE_DIR)/5_route.def $(TILE_KIT) flow/common/kit_corners.tcl \
                     flow/common/timing_summary.tcl flow/common/drc_count.tcl flow/tile/settings.tcl \
                     flow/tile/final.tcl flow/tile/final_timing.tcl constraints/cnoc_tile_func.sdc \
                     constraints/cnoc_tile_shift.sdc flow/common/gds_merge.py

$(TILE_DIR)/6_final.stamp: $(TILE_DIR)/5_route.def tile-stamp-check
	$(call TILE_STAMP,$@,$(TILE_FINAL_INPUTS),)

# $(1): mode
TILE_FINAL_TIMING = $(TILE_ENV) SDC_FILE=constraints/cnoc_tile_$(1).sdc MODE=$(1) \
                    $(TOOLS_PNR_RUN) flow/tile/final_timing.tcl

# The GDS is written last, so that a failed step leaves the stage undone
$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.stamp
	@rm -f $@ $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.odb
	$(call TILE_RUN,6_final,$(TILE_ENV) $(TOOLS_PNR_RUN) flow/tile/final.tcl)
	$(call TILE_RUN,6_final_func,$(call TILE_FINAL_TIMING,func))
	$(call TILE_RUN,6_final_shift,$(call TILE_FINAL_TIMING,shift))
	$(call TILE_RUN,6_final_gds,MERGE_DEF=$(TILE_DIR)/6_final.def MERGE_GDS=$@.part \
	    $(PYTHON_EXE) flow/common/gds_merge.py)
	@mv $@.part $@
	@cat $(TILE_REPORTS)/6_final_checks.rpt $(TILE_REPORTS)/6_final_func_summary.rpt \
	    $(TILE_REPORTS)/6_final_shift_summary.rpt

tile-final: $(TILE_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------

# The include is generated from the final DEF and the fabric's M7 straps
TILE_POWER_SOURCES := signoff/cnoc_tile.power.toml

tile-power-sources: $(TILE_DIR)/6_final.gds
	$(call TILE_RUN,power_sources,POWER_DEF=$(TILE_DIR)/6_final.def POWER_TOML=$(TILE_POWER_SOURCES) \
	    openroad -no_splash -exit flow/tile/power_sources.tcl)
	@grep '^power_sources:' $(TILE_LOGS)/power_sources.log

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Timing views come from constraints without the driving cells, which would
# otherwise be counted into every arc of the view. Each corner is written in
# a session of its own.
TILE_ABSTRACT     := $(TILE_DIR)/abstract
TILE_ABSTRACT_SDC := $(TILE_ABSTRACT)/$(TILE_TOP)_views.sdc
TILE_ABSTRACT_INPUTS := $(TILE_DIR)/6_final.gds $(TILE_SDC) $(TILE_KIT) flow/tile/abstract.tcl \
                        flow/tile/abstract_obs.py flow/tile/settings.tcl
TILE_SETTING = $(shell echo 'source flow/tile/settings.tcl; puts $$tile_$(1)' | tclsh)

$(TILE_ABSTRACT)/abstract.stamp: $(TILE_DIR)/6_final.gds tile-stamp-check
	$(call TILE_STAMP,$@,$(TILE_ABSTRACT_INPUTS),SS TT FF)

# $(1): corner
TILE_ABSTRACT_RUN = $(TILE_ENV) SDC_FILE=$(TILE_ABSTRACT_SDC) ABSTRACT_DIR=$(TILE_ABSTRACT) CORNER=$(1) \
                    $(TOOLS_PNR_RUN) flow/tile/abstract.tcl

# The marker is written last, so that a failed corner leaves the stage undone
$(TILE_ABSTRACT)/views.done: $(TILE_ABSTRACT)/abstract.stamp
	@rm -f $@ $(TILE_ABSTRACT)/*.lef $(TILE_ABSTRACT)/*.lib
	@grep -v '^ *set_driving_cell' $(TILE_SDC) > $(TILE_ABSTRACT_SDC)
	$(call TILE_RUN,7_abstract_SS,$(call TILE_ABSTRACT_RUN,SS))
	$(call TILE_RUN,7_abstract_obs,ABSTRACT_RAW_LEF=$(TILE_ABSTRACT)/$(TILE_TOP)_pins.lef \
	    ABSTRACT_GDS=$(TILE_DIR)/6_final.gds ABSTRACT_LEF=$(TILE_ABSTRACT)/$(TILE_TOP).lef \
	    ABSTRACT_DETAIL=$(call TILE_SETTING,abstract_detail) ABSTRACT_PIN_GAP=$(call TILE_SETTING,abstract_pin_gap) \
	    $(PYTHON_EXE) flow/tile/abstract_obs.py)
	$(call TILE_RUN,7_abstract_TT,$(call TILE_ABSTRACT_RUN,TT))
	$(call TILE_RUN,7_abstract_FF,$(call TILE_ABSTRACT_RUN,FF))
	@touch $@

tile-abstract: $(TILE_ABSTRACT)/views.done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Generated from the placed and the final tile by flow/common/picture.tcl
# (make tile-picture-placed, make tile-picture) and cut to 16 colours to
# keep each file under 300 kB
tile-picture-placed: $(TILE_DIR)/3_place.def
	@mkdir -p $(dir $(TILE_PICTURE_PLACED))
	$(call TILE_RUN,picture_placed,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/3_place.def \
	    PICTURE_FILE=$(TILE_DIR)/3_place.png openroad -no_splash -exit flow/common/picture.tcl)
	convert $(TILE_DIR)/3_place.png -colors 16 PNG8:$(TILE_PICTURE_PLACED)

tile-picture: $(TILE_DIR)/6_final.gds
	@mkdir -p $(dir $(TILE_PICTURE))
	$(call TILE_RUN,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/6_final.def \
	    PICTURE_FILE=$(TILE_DIR)/6_final.png openroad -no_splash -exit flow/common/picture.tcl)
	convert $(TILE_DIR)/6_final.png -colors 16 PNG8:$(TILE_PICTURE)
	@test $$(stat -c %s $(TILE_PICTURE)) -lt 300000 || { echo "tile-picture: $(TILE_PICTURE) is 300 kB or more"; exit 1; }

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------

# Every pin of the tree is read against the clock-tree stage's limit, in one
# session per mode and corner. The layout is not made here, so that the
# check never starts the flow, and TILE_SLEW_INPUT may name another folder
# that holds 6_final.def and 6_final.spef.
TILE_SLEW_INPUT   ?= $(TILE_DIR)
TILE_SLEW_DIR     := $(TILE_DIR)/clock_slew
TILE_SLEW_THREADS := 2
SLEW_MODES        := func shift
SLEW_CORNERS      := SS FF

# $(1): mode, $(2): corner, $(3): report folder
TILE_SLEW_RUN = SLEW_DEF=$(TILE_SLEW_INPUT)/6_final.def SLEW_SPEF=$(TILE_SLEW_INPUT)/6_final.spef \
                SLEW_SDC=constraints/cnoc_tile_$(1).sdc SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_CLOCK=clk \
                SLEW_SETTINGS=flow/tile/settings.tcl SLEW_LIMIT_NAME=tile_clock_slew_ps SLEW_REPORTS=$(3) \
                openroad -no_splash -threads $(TILE_SLEW_THREADS) -exit scripts/clock_slew.tcl

# One session per mode and corner, each passing with a line "$(4): PASS"
# $(1): check name, $(2): log folder, $(3): session command with $$mode and
# $$corner, $(4): line prefix of the script
define CORNER_SESSIONS
	@mkdir -p $(2)
	@failed=0; \
	for mode in $(SLEW_MODES); do \
	    for corner in $(SLEW_CORNERS); do \
	        log=$(2)/$${mode}_$$corner.log; \
	        $(3) > $$log 2>&1; \
	        status=$$?; \
	        grep '^$(4)' $$log || tail -n 5 $$log; \
	        if [ $$status -ne 0 ] || ! grep -q '^$(4): PASS' $$log; then failed=1; fi; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAIL, see $(2)"; exit 1; fi
	@echo "$(1): PASS"
endef

tile-clock-slew:
	$(call CORNER_SESSIONS,tile-clock-slew,$(TILE_SLEW_DIR),$(call TILE_SLEW_RUN,$$mode,$$corner,$(TILE_SLEW_DIR)),clock_slew)

# The bad case is a clock gate and a small leaf buffer that drives four
# registers through 12 fF, which gives about 109 ps at SS. The clock of the
# second constraint file reaches data pins only. Each run must fail for
# its own reason.
SLEW_CASE     := tests/cases/clock_slew_bad
SLEW_CASE_DIR := $(TILE_DIR)/clock_slew_case

# $(1): constraints of the case
SLEW_CASE_RUN = SLEW_DEF=$(SLEW_CASE)/cnoc_slew_bad.def SLEW_SPEF=$(SLEW_CASE)/cnoc_slew_bad.spef \
                SLEW_SDC=$(SLEW_CASE)/$(1) SLEW_MODE=func SLEW_CORNER=SS SLEW_CLOCK=clk \
                SLEW_SETTINGS=$(SLEW_CASE)/settings.tcl SLEW_LIMIT_NAME=bad_clock_slew_ps SLEW_REPORTS=$(SLEW_CASE_DIR) \
                openroad -no_splash -threads 1 -exit scripts/clock_slew.tcl

tile-clock-slew-case:
	@mkdir -p $(SLEW_CASE_DIR)
	@! $(call SLEW_CASE_RUN,cnoc_slew_bad.sdc) > $(SLEW_CASE_DIR)/over.log 2>&1
	@grep -q '^clock_slew: FAIL: cnoc_slew_bad func SS: 5 of 9 clock pins over 60.0 ps, worst 1[0-9][0-9].[0-9] ps at u_reg[0-3]/CLK' \
	    $(SLEW_CASE_DIR)/over.log || \
	    { echo "tile-clock-slew-case: FAIL: the check did not reject the slow leaf, see $(SLEW_CASE_DIR)/over.log"; exit 1; }
	@! $(call SLEW_CASE_RUN,no_clock_pin.sdc) > $(SLEW_CASE_DIR)/no_clock_pin.log 2>&1
	@grep -q '^clock_slew: FAIL: cnoc_slew_bad func SS: clock clk reaches no register or block clock pin' \
	    $(SLEW_CASE_DIR)/no_clock_pin.log || \
	    { echo "tile-clock-slew-case: FAIL: the check did not reject the clock without sinks, see $(SLEW_CASE_DIR)/no_clock_pin.log"; exit 1; }
	@grep -h '^clock_slew: FAIL' $(SLEW_CASE_DIR)/over.log $(SLEW_CASE_DIR)/no_clock_pin.log
	@echo "tile-clock-slew-case: the slew check rejected the slow leaf and the clock without sinks"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

tile-vt-share: $(TILE_DIR)/3_place.def
	tclsh scripts/vt_share.tcl $(TILE_DIR)/1_synth.v
	tclsh scripts/vt_share.tcl $(TILE_DIR)/3_place.def

# Targets measured again on the final layout, after repair and ECO
.PHONY: tile-final-targets
tile-final-targets: $(TILE_DIR)/6_final.def
	tclsh scripts/vt_share.tcl $(TILE_DIR)/6_final.def
	@$(call TILE_CHECK_FLOORPLAN,$(TILE_DIR)/6_final.def,$(TILE_DIR)/2_floorplan.def,flow/tile/settings.tcl) \
	    | grep -v '^\[INFO ODB'; test $${PIPESTATUS[0]} -eq 0

# $(1): placed DEF, $(2): floorplan DEF, $(3): settings
TILE_CHECK_FLOORPLAN = CHECK_PLACED=$(1) CHECK_FLOORPLAN=$(2) CHECK_SETTINGS=$(3) \
                       CHECK_LIMITS=signoff/cnoc_tile.limits.toml openroad -no_splash -exit scripts/check_floorplan.tcl

tile-check-floorplan: $(TILE_DIR)/3_place.def
	@$(call TILE_CHECK_FLOORPLAN,$(TILE_DIR)/3_place.def,$(TILE_DIR)/2_floorplan.def,flow/tile/settings.tcl) \
	    | grep -v '^\[INFO ODB'; test $${PIPESTATUS[0]} -eq 0

# $(1): routed DEF
TILE_CHECK_BAND = BAND_DEF=$(1) BAND_SETTINGS=flow/tile/settings.tcl $(TOOLS_PNR_RUN) scripts/check_pin_band.tcl

tile-check-band: $(TILE_DIR)/6_final.gds
	@mkdir -p $(TILE_LOGS)
	@$(call TILE_CHECK_BAND,$(TILE_DIR)/6_final.def) > $(TILE_LOGS)/check_pin_band.log 2>&1; \
	    status=$$?; grep '^check_pin_band\|^  ' $(TILE_LOGS)/check_pin_band.log; test $$status -eq 0

# $(1): abstract
TILE_CHECK_ABSTRACT = CHECK_LEF=$(1) CHECK_GDS=$(TILE_DIR)/6_final.gds CHECK_BAND=$(call TILE_SETTING,pin_band_depth) \
                      CHECK_DETAIL=$(call TILE_SETTING,abstract_detail) CHECK_PIN_GAP=$(call TILE_SETTING,abstract_pin_gap) \
                      $(PYTHON_EXE) scripts/check_abstract.py

tile-check-abstract: $(TILE_ABSTRACT)/views.done
	@$(call TILE_CHECK_ABSTRACT,$(TILE_ABSTRACT)/$(TILE_TOP).lef)

# The same check on a copy of the abstract without its V4 obstructions must
# fail on V4 alone
tile-check-abstract-case: $(TILE_ABSTRACT)/views.done
	@mkdir -p $(TILE_LOGS)
	@awk '/^    LAYER/ { skip = ($$2 == "V4") } !skip' $(TILE_ABSTRACT)/$(TILE_TOP).lef > $(TILE_LOGS)/abstract_without_v4.lef
	@! $(call TILE_CHECK_ABSTRACT,$(TILE_LOGS)/abstract_without_v4.lef) > $(TILE_LOGS)/check_abstract_case.log 2>&1
	@grep -q '^check_abstract: FAIL: 1 faults' $(TILE_LOGS)/check_abstract_case.log
	@grep -q '^  V4: .* not covered' $(TILE_LOGS)/check_abstract_case.log
	@grep '^  V4\|: FAIL' $(TILE_LOGS)/check_abstract_case.log
	@echo "tile-check-abstract-case: the check rejected the abstract without V4"

# Each check must reject its bad case, and for the reason that the case was
# written for; this target fails if a check passes or stops for another cause
TILE_BAD_CASE := tests/cases/cnoc_tile_bad_floorplan.def

tile-check-cases:
	@mkdir -p $(TILE_LOGS)
	@! tclsh scripts/vt_share.tcl tests/cases/cnoc_tile_vt_over.v > $(TILE_LOGS)/vt_share_case.log 2>&1
	@grep -q '^vt_share: FAIL: SLVT share' $(TILE_LOGS)/vt_share_case.log
	@! $(call TILE_CHECK_FLOORPLAN,$(TILE_BAD_CASE),$(TILE_BAD_CASE),tests/cases/cnoc_tile_bad_settings.tcl) \
	    > $(TILE_LOGS)/check_floorplan_case.log 2>&1
	@grep -q '^check_floorplan: FAIL: [0-9]* checks failed' $(TILE_LOGS)/check_floorplan_case.log
	@! tclsh flow/common/drc_count.tcl tests/cases/cnoc_tile_bad_drc.rpt > $(TILE_LOGS)/drc_count_case.log 2>&1
	@grep -q '^drc_count: FAIL: 2 markers' $(TILE_LOGS)/drc_count_case.log
	@! tclsh flow/common/drc_count.tcl tests/cases/cnoc_tile_garbled_drc.rpt > $(TILE_LOGS)/drc_garbled_case.log 2>&1
	@grep -q '^drc_count: FAIL: unparsed line 3' $(TILE_LOGS)/drc_garbled_case.log
	@! $(call TILE_CHECK_BAND,tests/cases/cnoc_tile_bad_band.def) > $(TILE_LOGS)/check_pin_band_case.log 2>&1
	@grep -q '^check_pin_band: FAIL: 4 shapes inside the band' $(TILE_LOGS)/check_pin_band_case.log
	@grep '^FAIL\|: FAIL' $(TILE_LOGS)/vt_share_case.log $(TILE_LOGS)/check_floorplan_case.log \
	    $(TILE_LOGS)/drc_count_case.log $(TILE_LOGS)/drc_garbled_case.log $(TILE_LOGS)/check_pin_band_case.log
	@echo "tile-check-cases: every check rejected its bad cases"
