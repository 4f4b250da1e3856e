# ============================================================================
# ir_copies.mk : drop of each tile copy under the fabric virus
# ============================================================================

IRC_DIR     := $(BUILD)/tile_ir_copies
IRC_SIGNOFF := $(BUILD)/signoff
IRC_COPIES  ?= 0 1 2 3 4 5 6 7
IRC_THREADS := 2
IRC_LIMITS  := signoff/cnoc_tile.limits.toml

.PHONY: tile-ir-copies tile-ir-copies-table tile-ir-copies-case

# ----------------------------------------------------------------------------
# Power and drop of each copy
# ----------------------------------------------------------------------------

# One tile power and ir run per copy, each on the router bench's replay of
# that copy's pins from the fabric virus run. The copies are targets of their
# own, so that make -j runs them side by side. A run that fails still leaves
# its report for the table to judge.
IRC_RUNS := $(addprefix tile-ir-copy-,$(IRC_COPIES))

.PHONY: $(IRC_RUNS)
$(IRC_RUNS): tile-ir-copy-%: sim-fabric-record
	@mkdir -p $(IRC_DIR)
	@start=$$(date +%s); \
	signoff run signoff/cnoc_tile.toml --only power,ir -j $(IRC_THREADS) \
	    -D "workload=+test=replay +copy=$* +stimulus=$(SIMF_RECORD_DIR)/copy$*.stim" \
	    --out $(IRC_SIGNOFF)/cnoc_tile_copy$* > $(IRC_DIR)/copy$*.log 2>&1; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(IRC_DIR)/copy$*.log || echo "no verdict"); \
	echo "u_tile$*: $$verdict, $$(( $$(date +%s) - start )) s"

tile-ir-copies: $(IRC_RUNS)
	@$(MAKE) --no-print-directory tile-ir-copies-table

tile-ir-copies-table:
	@tclsh scripts/ir_copies.tcl $(IRC_SIGNOFF) $(IRC_LIMITS) $(IRC_DIR)/ir_copies.rpt

# The bad case has one copy over the share, one unparsed drop, one replay
# unlike its fabric copy and one missing report
IRC_CASE     := tests/cases/ir_copies_bad
IRC_CASE_DIR := $(IRC_DIR)/case

tile-ir-copies-case:
	@mkdir -p $(IRC_CASE_DIR)
	@! tclsh scripts/ir_copies.tcl $(IRC_CASE) $(IRC_LIMITS) $(IRC_CASE_DIR)/ir_copies.rpt \
	    > $(IRC_CASE_DIR)/ir_copies.log 2>&1 || \
	    { echo "tile-ir-copies-case: FAIL: the table passed $(IRC_CASE)"; exit 1; }
	@for reason in 'u_tile1: unparsed VDD drop' 'u_tile3: VSS drop 0.742 % over' \
	    'u_tile6: replay gave 12 of 3603 cycles' 'u_tile7: no sign-off report' 'FAIL: 4 problems'; do \
	  grep -q "^ir_copies: $$reason" $(IRC_CASE_DIR)/ir_copies.log || \
	    { echo "tile-ir-copies-case: FAIL: no '$$reason', see $(IRC_CASE_DIR)/ir_copies.log"; exit 1; }; \
	done
	@grep '^ir_copies' $(IRC_CASE_DIR)/ir_copies.log
	@echo "tile-ir-copies-case: the per-copy table rejected each of the four bad copies"
