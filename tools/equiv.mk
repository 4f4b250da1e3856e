# ============================================================================
# equiv.mk : equivalence of each level to its RTL
# ============================================================================

EQ_DIR      := $(BUILD)/equiv
EQ_RUN      := bash tools/equiv_run.sh
EQ_THREADS  := 4
EQ_BUDGET_S := 300

# Slow corner of the kit in all three flavours, as synthesis reads it
EQ_KIT_LIBS  = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs SS]' | tclsh)

.PHONY: tile-equiv tile-equiv-case fabric-equiv

# ----------------------------------------------------------------------------
# Router tile
# ----------------------------------------------------------------------------

EQ_TILE_NETLIST ?= $(TILE_DIR)/6_final.v
EQ_TILE_FLOW    ?= tile-final

# $(1): netlist, $(2): work folder, $(3): expected outcome
EQ_TILE_ENV = EQ_TOP=$(TILE_TOP) EQ_JOB=tools/equiv_tile.yaml EQ_NETLIST=$(1) EQ_WORK=$(2) \
              EQ_SOURCES="$(TILE_RTL)" EQ_LIBS="$(EQ_KIT_LIBS)" EQ_STAGES=$(TILE_DIR)/1_synth_stages \
              EQ_REMOVE_PORTS=scan_out EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_EXPECT=$(3)

tile-equiv: $(EQ_TILE_FLOW)
	@$(call EQ_TILE_ENV,$(EQ_TILE_NETLIST),$(EQ_DIR)/cnoc_tile,equivalent) $(EQ_RUN)

# The same proof on a copy with one gate changed must end as not equivalent;
# no answer or a pass fails this target
EQ_BAD_GATE := AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R

tile-equiv-case: $(EQ_TILE_FLOW)
	@$(call EQ_TILE_ENV,$(EQ_TILE_NETLIST),$(EQ_DIR)/cnoc_tile_case,different) \
	    EQ_BAD_GATE="$(EQ_BAD_GATE)" $(EQ_RUN)

# ----------------------------------------------------------------------------
# Fabric top
# ----------------------------------------------------------------------------

EQ_FABRIC_NETLIST ?= $(FABRIC_DIR)/6_final.v
EQ_FABRIC_FLOW    ?= fabric-final

# The tiles enter both designs as cells of their slow-corner timing view
EQ_FABRIC_ENV = EQ_TOP=$(FABRIC_TOP) EQ_JOB=tools/equiv_fabric.yaml EQ_NETLIST=$(EQ_FABRIC_NETLIST) \
                EQ_WORK=$(EQ_DIR)/cnoc_fabric EQ_SOURCES="$(FABRIC_PACKAGES) $(FABRIC_OWN_RTL)" \
                EQ_LIBS="$(EQ_KIT_LIBS) $(FABRIC_TILE_LIB)" EQ_STAGES=$(FABRIC_DIR)/1_synth_stages \
                EQ_REMOVE_PORTS=scan_out EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
                EQ_EXPECT=equivalent

fabric-equiv: $(EQ_FABRIC_FLOW)
	@test -f "$(FABRIC_TILE_LIB)" || { echo "equiv $(FABRIC_TOP): FAIL: no tile timing view"; exit 1; }
	@$(EQ_FABRIC_ENV) $(EQ_RUN)
