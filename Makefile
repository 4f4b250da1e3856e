# ============================================================================
# Makefile : Chartreuse-NOC build, flow and checks
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8

.PHONY: all
all: handoff

# Tool commands and tool-specific rules
include tools/tools.mk
include tools/own_checks.mk

# Layout flow per level
include flow/tile.mk
include flow/fabric.mk
include flow/fabric_checks.mk
include flow/ir_copies.mk
include tools/equiv.mk

# Simulation, model checking
include tools/sim_tile.mk
include tools/sim_fabric.mk
include murphi/model.mk

# Checks of every landing (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh

# SLVT share of the top's own cells, tiles counted at their own level
.PHONY: fabric-vt-share
fabric-vt-share: build/cnoc_fabric/3_place.def
	tclsh scripts/vt_share.tcl build/cnoc_fabric/1_synth.v 32 cnoc_tile
	tclsh scripts/vt_share.tcl build/cnoc_fabric/3_place.def 32 cnoc_tile

# Hand-off views of both levels. The kit has one set of extraction rules,
# so the SPEF of every corner is the same extraction under its corner's name.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff
handoff: tile-final tile-abstract fabric-final
	mkdir -p $(HANDOFF)/cnoc_tile $(HANDOFF)/cnoc_fabric
	cp $(BUILD)/cnoc_tile/6_final.gds $(BUILD)/cnoc_tile/6_final.v $(HANDOFF)/cnoc_tile/
	cp $(BUILD)/cnoc_tile/abstract/cnoc_tile.lef $(BUILD)/cnoc_tile/abstract/cnoc_tile_*.lib $(HANDOFF)/cnoc_tile/
	cp constraints/cnoc_tile_*.sdc $(HANDOFF)/cnoc_tile/
	cp $(BUILD)/cnoc_fabric/6_final.gds $(BUILD)/cnoc_fabric/6_final.v $(HANDOFF)/cnoc_fabric/
	cp constraints/cnoc_fabric_*.sdc $(HANDOFF)/cnoc_fabric/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/cnoc_tile/6_final.spef $(HANDOFF)/cnoc_tile/cnoc_tile_$$corner.spef; \
	    cp $(BUILD)/cnoc_fabric/6_final.spef $(HANDOFF)/cnoc_fabric/cnoc_fabric_$$corner.spef; \
	done

# Whole sign-off of every level, tile first, then the project's own checks
.PHONY: signoff
# A failed level does not stop the rest, and the target fails at the end
signoff: handoff
	@status=0; \
	signoff run signoff/cnoc_tile.toml --record --out $(BUILD)/signoff/cnoc_tile || status=1; \
	signoff run signoff/cnoc_fabric.toml --record --out $(BUILD)/signoff/cnoc_fabric || status=1; \
	$(MAKE) -k -j 4 own-checks fabric-flat-timing tile-ir-copies tile-vt-share fabric-vt-share \
	    tile-check-floorplan fabric-check-floorplan tile-final-targets fabric-final-targets \
	    tile-clock-slew fabric-clock-slew || status=1; \
	exit $$status

# Routed level gate: DRC markers and slack of the final stage
.PHONY: tile-route-gate fabric-route-gate route-gate-case
tile-route-gate: tile-final
	tclsh scripts/route_gate.tcl cnoc_tile $(BUILD)/cnoc_tile/reports

fabric-route-gate: fabric-final
	tclsh scripts/route_gate.tcl cnoc_fabric $(BUILD)/cnoc_fabric/reports

route-gate-case:
	! tclsh scripts/route_gate.tcl bad tests/cases/route_gate_bad > $(BUILD)/route_gate_case.log 2>&1
	grep -q '^route_gate: FAIL: bad has 3 unlisted misses' $(BUILD)/route_gate_case.log

# The top's gate on global-route congestion: true overflow in a channel and
# an unread line fail, edges over a tile's edge alone pass
.PHONY: congestion-gate-case
CONGESTION_CASES := tests/cases/congestion_gate
congestion-gate-case:
	@mkdir -p $(BUILD)
	@! tclsh scripts/congestion_gate.tcl $(CONGESTION_CASES)/over.rpt > $(BUILD)/congestion_gate_case.log 2>&1
	@grep -q '^congestion_gate: FAIL: 1 channel edges over their tracks' $(BUILD)/congestion_gate_case.log
	@! tclsh scripts/congestion_gate.tcl $(CONGESTION_CASES)/garbled.rpt >> $(BUILD)/congestion_gate_case.log 2>&1
	@grep -q '^congestion_gate: FAIL: .*1 markers, but 0 capacity lines' $(BUILD)/congestion_gate_case.log
	@tclsh scripts/congestion_gate.tcl $(CONGESTION_CASES)/pins_only.rpt >> $(BUILD)/congestion_gate_case.log 2>&1
	@grep '^congestion_gate: FAIL' $(BUILD)/congestion_gate_case.log
	@echo "congestion-gate-case: the gate rejected channel overflow and an unread line, and passed edges over a tile's edge"

# Worst-path excerpts of the whole sign-off runs and the flat timing run
EXCERPT_RUNS ?= $(BUILD)/signoff/cnoc_tile $(BUILD)/signoff/cnoc_fabric
EXCERPT_FLAT ?= $(BUILD)/fabric_checks/flat_timing
EXCERPT_OUT  ?= runs/timing

.PHONY: timing-excerpts timing-excerpts-case
timing-excerpts:
	python3 scripts/timing_excerpts.py --out $(EXCERPT_OUT) $(addprefix --run ,$(EXCERPT_RUNS)) --flat $(EXCERPT_FLAT)

# The bad case is a run whose setup report stops before the slack line
timing-excerpts-case:
	@mkdir -p $(BUILD)
	@rm -rf $(BUILD)/timing_excerpts_case
	@! python3 scripts/timing_excerpts.py --out $(BUILD)/timing_excerpts_case \
	    --run tests/cases/timing_excerpts_bad > $(BUILD)/timing_excerpts_case.log 2>&1
	@grep -q '^timing_excerpts: FAIL: .*/timing/func/SS/setup.rpt: last path has no slack line' \
	    $(BUILD)/timing_excerpts_case.log || \
	    { echo "timing-excerpts-case: FAIL: the cut report was not rejected, see $(BUILD)/timing_excerpts_case.log"; exit 1; }
	@test ! -e $(BUILD)/timing_excerpts_case || \
	    { echo "timing-excerpts-case: FAIL: excerpts were written from the cut report"; exit 1; }
	@cat $(BUILD)/timing_excerpts_case.log
	@echo "timing-excerpts-case: the generator rejected the cut report"
