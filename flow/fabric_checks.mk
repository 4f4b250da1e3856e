# ============================================================================
# fabric_checks.mk : fabric floorplan and flat timing checks
# ============================================================================

FCHK_DIR       := $(BUILD)/fabric_checks
FCHK_THREADS   := 4
FCHK_FABRIC    := $(BUILD)/cnoc_fabric
FCHK_TILE      := $(BUILD)/cnoc_tile
FCHK_PLACED    ?= $(FCHK_FABRIC)/3_place.def
FCHK_TILE_LEF  ?= $(FCHK_TILE)/abstract/cnoc_tile.lef
FCHK_SETTINGS  := flow/fabric/settings.tcl
FCHK_LIMITS    := signoff/cnoc_fabric.limits.toml
FCHK_SOURCES   := signoff/cnoc_tile.power.toml

.PHONY: fabric-check-floorplan fabric-check-cases fabric-flat-timing fabric-flat-timing-case
.PHONY: fabric-clock-slew

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# $(1): placed DEF, $(2): settings
FCHK_FLOORPLAN = CHECK_PLACED=$(1) CHECK_SETTINGS=$(2) CHECK_LIMITS=$(FCHK_LIMITS) CHECK_TILE_LEF=$(FCHK_TILE_LEF) \
                 CHECK_TILE_SOURCES=$(FCHK_SOURCES) openroad -no_splash -exit scripts/check_fabric_floorplan.tcl

# The placed DEF is not made here, so that a check never starts the flow
fabric-check-floorplan:
	@test -r $(FCHK_PLACED) || { echo "fabric-check-floorplan: FAIL: no placed DEF $(FCHK_PLACED)"; exit 1; }
	@$(call FCHK_FLOORPLAN,$(FCHK_PLACED),$(FCHK_SETTINGS)) | grep -v '^\[INFO ODB'; test $${PIPESTATUS[0]} -eq 0

# Targets measured again on the final layout, after repair and ECO
.PHONY: fabric-final-targets
fabric-final-targets:
	tclsh scripts/vt_share.tcl $(FCHK_FABRIC)/6_final.def 32 cnoc_tile
	$(MAKE) --no-print-directory fabric-check-floorplan FCHK_PLACED=$(FCHK_FABRIC)/6_final.def

# The bad case moves u_tile1, turns u_tile4 and puts signals on M8. The
# target fails if the check passes, stops early, or misses one of the three.
FCHK_BAD_SITES    := tests/cases/cnoc_fabric_bad_sites.tcl
FCHK_BAD_SETTINGS := tests/cases/cnoc_fabric_bad_settings.tcl
FCHK_BAD_DEF      := $(FCHK_DIR)/bad_sites.def
FCHK_BAD_LOG      := $(FCHK_DIR)/check_floorplan_case.log

fabric-check-cases:
	@test -r $(FCHK_PLACED) || { echo "fabric-check-cases: FAIL: no placed DEF $(FCHK_PLACED)"; exit 1; }
	@mkdir -p $(FCHK_DIR)
	@tclsh $(FCHK_BAD_SITES) $(FCHK_PLACED) $(FCHK_BAD_DEF) || \
	    { echo "fabric-check-cases: FAIL: $(FCHK_BAD_SITES) does not apply to $(FCHK_PLACED)"; exit 1; }
	@test $$(diff $(FCHK_PLACED) $(FCHK_BAD_DEF) | grep -c '^>') -eq 2 || \
	    { echo "fabric-check-cases: FAIL: $(FCHK_BAD_SITES) does not change exactly two lines"; exit 1; }
	@! $(call FCHK_FLOORPLAN,$(FCHK_BAD_DEF),$(FCHK_BAD_SETTINGS)) > $(FCHK_BAD_LOG) 2>&1
	@grep -q '^check_fabric_floorplan: FAIL: [0-9]* checks failed' $(FCHK_BAD_LOG) && \
	    grep -q '^FAIL tile_sites .*u_tile1 at ([0-9.]*, [0-9.]*), not' $(FCHK_BAD_LOG) && \
	    grep -q '^FAIL tile_sites .*u_tile4 turned N, not FS' $(FCHK_BAD_LOG) && \
	    grep -q '^FAIL channels .*(0,0)-(1,0) [0-9.]* um' $(FCHK_BAD_LOG) && \
	    grep -q '^FAIL layer_settings .*signal M2-M8' $(FCHK_BAD_LOG) || \
	    { echo "fabric-check-cases: FAIL: the check did not reject the case for its reasons, see $(FCHK_BAD_LOG)"; exit 1; }
	@grep '^FAIL\|: FAIL' $(FCHK_BAD_LOG)
	@echo "fabric-check-cases: the floorplan check rejected its bad case"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session for each mode and corner; every session reads both levels'
# final netlists and parasitics, the tile's once for each copy
FCHK_TIMING_DIR := $(FCHK_DIR)/flat_timing

# $(1): mode, $(2): corner, $(3): tile parasitics, $(4): report folder
FCHK_FLAT_RUN = FLAT_TOP_NETLIST=$(FCHK_FABRIC)/6_final.v FLAT_TOP_SPEF=$(FCHK_FABRIC)/6_final.spef \
                FLAT_TILE_NETLIST=$(FCHK_TILE)/6_final.v FLAT_TILE_SPEF=$(3) \
                FLAT_SDC=constraints/cnoc_fabric_$(1).sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) \
                FLAT_REPORTS=$(4) FLAT_THREADS=$(FCHK_THREADS) \
                $(TOOLS_PNR_RUN) scripts/flat_timing.tcl

fabric-flat-timing:
	$(call CORNER_SESSIONS,fabric-flat-timing,$(FCHK_TIMING_DIR),$(call FCHK_FLAT_RUN,$$mode,$$corner,$(FCHK_TILE)/6_final.spef,$(FCHK_TIMING_DIR)),flat_timing)

# The bad case gives the tile's parasitics with their first net alone, so
# that the other nets inside the copies are left unannotated
FCHK_FLAT_CASE := $(FCHK_DIR)/flat_timing_case

fabric-flat-timing-case:
	@mkdir -p $(FCHK_FLAT_CASE)
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(FCHK_TILE)/6_final.spef > $(FCHK_FLAT_CASE)/tile_one_net.spef
	@! $(call FCHK_FLAT_RUN,func,SS,$(FCHK_FLAT_CASE)/tile_one_net.spef,$(FCHK_FLAT_CASE)) \
	    > $(FCHK_FLAT_CASE)/func_SS.log 2>&1
	@grep -q '^flat_timing: func SS: .* [1-9][0-9]* unannotated' $(FCHK_FLAT_CASE)/func_SS.log && \
	    grep -q '^flat_timing: FAIL: func SS' $(FCHK_FLAT_CASE)/func_SS.log || \
	    { echo "fabric-flat-timing-case: FAIL: the check did not reject the case for its reason, see $(FCHK_FLAT_CASE)"; exit 1; }
	@grep '^flat_timing' $(FCHK_FLAT_CASE)/func_SS.log
	@echo "fabric-flat-timing-case: the flat timing check rejected the tile parasitics with one net"

# ----------------------------------------------------------------------------
# Clock-tree slew of the top
# ----------------------------------------------------------------------------

# The top's tree ends at the tile clock pins, whose load comes from the
# abstract's Liberty of the same corner. The tile's own tree is read by
# tile-clock-slew. CORNER_SESSIONS comes from flow/tile.mk.
FCHK_SLEW_DIR     := $(FCHK_DIR)/clock_slew
FCHK_SLEW_THREADS := 2

# $(1): mode, $(2): corner
FCHK_SLEW_RUN = SLEW_DEF=$(FCHK_FABRIC)/6_final.def SLEW_SPEF=$(FCHK_FABRIC)/6_final.spef \
                SLEW_BLOCK_LEF=$(FCHK_TILE_LEF) SLEW_BLOCK_LIB=$(dir $(FCHK_TILE_LEF))cnoc_tile_$(2).lib \
                SLEW_SDC=constraints/cnoc_fabric_$(1).sdc SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_CLOCK=clk \
                SLEW_SETTINGS=$(FCHK_SETTINGS) SLEW_LIMIT_NAME=fabric_clock_slew_ps SLEW_REPORTS=$(FCHK_SLEW_DIR) \
                openroad -no_splash -threads $(FCHK_SLEW_THREADS) -exit scripts/clock_slew.tcl

fabric-clock-slew:
	$(call CORNER_SESSIONS,fabric-clock-slew,$(FCHK_SLEW_DIR),$(call FCHK_SLEW_RUN,$$mode,$$corner),clock_slew)
