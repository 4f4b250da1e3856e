# ============================================================================
# own_checks.mk : scan shift and four-state reset checks
# ============================================================================

OWN_DIR       := $(BUILD)/own_checks
OWN_THREADS   := 4
OWN_TIMEOUT   := 900
OWN_SEED      ?= 1
OWN_SIM       := $(TOOLS_SIM)
OWN_SIM_FLAGS := --timescale 1ns/1ps --threads $(OWN_THREADS) --build-threads $(OWN_THREADS)

.PHONY: own-checks own-checks-cases
.PHONY: own-scan-tile own-scan-fabric own-scan-case
.PHONY: own-xcheck-tile own-xcheck-fabric own-xcheck-tile-netlist own-xcheck-fabric-netlist own-xcheck-case

# make -k own-checks prints every verdict before it fails
own-checks: own-scan-tile own-scan-fabric own-xcheck-tile own-xcheck-fabric \
            own-xcheck-tile-netlist own-xcheck-fabric-netlist

own-checks-cases: own-scan-case own-xcheck-case

# Every run takes four threads, so each group runs one target at a time
.NOTPARALLEL: own-checks own-checks-cases

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT copies differ in the cell
# names alone, so they are made from the RVT files at run time.
OWN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS      := $(OWN_DIR)/cells

# Flop outputs get 50 ps, so that a flop whose clock passes more buffers than
# its scan input cannot take the new value of the same edge. A netlist
# without delays leaves that order to the simulator.
$(OWN_CELLS)/cells.f: tools/own_checks.mk
	@rm -rf $(OWN_CELLS)
	@mkdir -p $(OWN_CELLS)
	@sources="$(wildcard $(OWN_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(wildcard $(OWN_KIT_MODELS)/empty.v)"; \
	if [ $$(echo $$sources | wc -w) -ne 6 ]; then \
	    echo "own-checks: FAIL: expected 6 cell model files in $(OWN_KIT_MODELS)"; exit 1; \
	fi; \
	for flavour in R L SL; do \
	    for source in $$sources; do \
	        copy=$(OWN_CELLS)/$${flavour}_$$(basename $$source); \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	            -e 's/^\(\s*buf\) (\(QN\?\), /\1 #(0.05) (\2, /' $$source > $$copy; \
	        echo $$copy >> $@.new; \
	    done; \
	done
	@test $$(grep -c 'buf #(0.05) (QN, ' $(OWN_CELLS)/R_asap7sc7p5t_SEQ_RVT_TT_*.v) -gt 10 || \
	    { echo "own-checks: FAIL: flop output delay not applied"; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Latest netlist of each level; the top's chains 0 to 31 run through the
# tile netlist
OWN_SCAN_TILE_NETLIST   ?= $(firstword $(wildcard $(BUILD)/cnoc_tile/6_final.v) $(BUILD)/cnoc_tile/3_place.v)
OWN_SCAN_FABRIC_NETLIST ?= $(firstword $(wildcard $(BUILD)/cnoc_fabric/6_final.v) $(BUILD)/cnoc_fabric/3_place.v)
OWN_SCAN_BENCH          := tb/scan/cnoc_scan_shift_tb.sv

# $(1): run name, $(2): top module, $(3): netlists. A run passes only when
# the chains are found and the simulator exits 0 with the pass line.
define OWN_SCAN_RUN
dir=$(OWN_DIR)/scan_$(1); rm -rf $$dir; mkdir -p $$dir; \
if ! tclsh scripts/scan_shift/scan_chains.tcl $(2) $$dir $(OWN_CELLS)/cells.f $(3) > $$dir/chains.log 2>&1; then \
    tail -n 3 $$dir/chains.log; echo "own-scan-$(1): FAIL: chains of $(2) not found"; false; \
else \
    tail -n 1 $$dir/chains.log; \
    printf '%s\n' $$dir/scan_chain_pkg.sv $(3) $$dir/scan_dut.sv $(OWN_SCAN_BENCH) > $$dir/files.f; \
    timeout $(OWN_TIMEOUT) $(OWN_SIM) sim $(OWN_SIM_FLAGS) -nospecify --top cnoc_scan_shift_tb \
        -f $(OWN_CELLS)/cells.f -f $$dir/files.f +seed=$(OWN_SEED) > $$dir/shift.log 2>&1; \
    status=$$?; \
    grep -E '^ *(chain|[0-9]+) |SCAN SHIFT' $$dir/shift.log; \
    if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $$dir/shift.log && ! grep -q 'SCAN SHIFT FAIL' $$dir/shift.log; then \
        echo "own-scan-$(1): PASS"; \
    else \
        echo "own-scan-$(1): FAIL: simulator exit $$status, see $$dir/shift.log"; false; \
    fi; \
fi
endef

own-scan-tile: $(OWN_CELLS)/cells.f
	@$(call OWN_SCAN_RUN,tile,cnoc_tile,$(OWN_SCAN_TILE_NETLIST))

own-scan-fabric: $(OWN_CELLS)/cells.f
	@$(call OWN_SCAN_RUN,fabric,cnoc_fabric,$(OWN_SCAN_FABRIC_NETLIST) $(OWN_SCAN_TILE_NETLIST))

# The case must fail on its second chain alone
OWN_SCAN_CASE := tests/cases/cnoc_scan_bad_enable.v

own-scan-case: $(OWN_CELLS)/cells.f
	@if $(call OWN_SCAN_RUN,case,scan_case,$(OWN_SCAN_CASE)); then \
	    echo "own-scan-case: FAIL: the check passed a chain with a flop off scan enable"; exit 1; \
	fi
	@grep -q 'SCAN SHIFT FAIL: 1 of 2 chains' $(OWN_DIR)/scan_case/shift.log && \
	    awk '$$1 == 1 && $$5 > 0 {bad = 1} END {exit !bad}' $(OWN_DIR)/scan_case/shift.log || \
	    { echo "own-scan-case: FAIL: the check failed for another reason"; exit 1; }
	@echo "own-scan-case: PASS: the check rejected $(OWN_SCAN_CASE) on chain 1"

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

OWN_PACKAGES    := rtl/cnoc_pkg.sv rtl/fabric/cnoc_site_pkg.sv
OWN_COMMON_RTL  := $(sort $(wildcard rtl/common/*.sv))
OWN_TILE_RTL    := $(sort $(wildcard rtl/tile/*.sv))
OWN_FABRIC_RTL  := $(filter-out rtl/fabric/cnoc_site_pkg.sv,$(sort $(wildcard rtl/fabric/*.sv)))
OWN_RTL_MODELS  := tb/models/cnoc_cell_models.sv
OWN_XCHECK_PKG  := tb/xcheck/cnoc_xcheck_pkg.sv
OWN_XCHECK_TILE_BENCH   := $(OWN_XCHECK_PKG) tb/xcheck/cnoc_tile_xcheck_tb.sv
OWN_XCHECK_FABRIC_BENCH := $(OWN_XCHECK_PKG) tb/xcheck/cnoc_fabric_xcheck_tb.sv

# Synthesized netlists by default
OWN_XCHECK_TILE_NETLIST   ?= $(BUILD)/cnoc_tile/1_synth.v
OWN_XCHECK_FABRIC_NETLIST ?= $(BUILD)/cnoc_fabric/1_synth.v

# $(1): run name, $(2): bench module, $(3): files, $(4): more options
define OWN_XCHECK_RUN
dir=$(OWN_DIR)/xcheck_$(1); rm -rf $$dir; mkdir -p $$dir; \
missing=$$(for file in $(3); do [ -r $$file ] || echo $$file; done); \
if [ -n "$$missing" ]; then \
    echo "own-xcheck-$(1): FAIL: missing $$missing"; false; \
else \
    printf '%s\n' $(3) > $$dir/files.f; \
    timeout $(OWN_TIMEOUT) $(OWN_SIM) sim $(OWN_SIM_FLAGS) $(4) --top $(2) -f $$dir/files.f > $$dir/run.log 2>&1; \
    status=$$?; \
    sed -n '/^output  /,$$p' $$dir/run.log | grep -v '^- '; \
    if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $$dir/run.log && ! grep -q 'XCHECK FAIL' $$dir/run.log; then \
        echo "own-xcheck-$(1): PASS"; \
    else \
        echo "own-xcheck-$(1): FAIL: simulator exit $$status, see $$dir/run.log"; false; \
    fi; \
fi
endef

own-xcheck-tile:
	@$(call OWN_XCHECK_RUN,tile,cnoc_tile_xcheck_tb,rtl/cnoc_pkg.sv $(OWN_COMMON_RTL) $(OWN_TILE_RTL) \
	    $(OWN_RTL_MODELS) $(OWN_XCHECK_TILE_BENCH),)

own-xcheck-fabric:
	@$(call OWN_XCHECK_RUN,fabric,cnoc_fabric_xcheck_tb,$(OWN_PACKAGES) $(OWN_COMMON_RTL) $(OWN_TILE_RTL) \
	    $(OWN_FABRIC_RTL) $(OWN_RTL_MODELS) $(OWN_XCHECK_FABRIC_BENCH),)

own-xcheck-tile-netlist: $(OWN_CELLS)/cells.f
	@$(call OWN_XCHECK_RUN,tile-netlist,cnoc_tile_xcheck_tb,rtl/cnoc_pkg.sv $(OWN_XCHECK_TILE_NETLIST) \
	    $(OWN_XCHECK_TILE_BENCH),-nospecify -f $(OWN_CELLS)/cells.f)

own-xcheck-fabric-netlist: $(OWN_CELLS)/cells.f
	@$(call OWN_XCHECK_RUN,fabric-netlist,cnoc_fabric_xcheck_tb,$(OWN_PACKAGES) $(OWN_XCHECK_FABRIC_NETLIST) \
	    $(OWN_XCHECK_TILE_NETLIST) $(OWN_XCHECK_FABRIC_BENCH),-nospecify -f $(OWN_CELLS)/cells.f)

# The case runs the tile bench on a copy of the RTL whose fold registers
# have no reset; it must fail on the four cong outputs
OWN_XCHECK_CASE := tests/cases/cnoc_xcheck_fold_no_reset.patch
OWN_CASE_RTL    := $(OWN_DIR)/case_rtl

own-xcheck-case:
	@rm -rf $(OWN_CASE_RTL)
	@mkdir -p $(OWN_CASE_RTL)
	@cp -r rtl tb $(OWN_CASE_RTL)/
	@patch -s -p1 -d $(OWN_CASE_RTL) < $(OWN_XCHECK_CASE) || \
	    { echo "own-xcheck-case: FAIL: $(OWN_XCHECK_CASE) does not apply to the RTL"; exit 1; }
	@if $(call OWN_XCHECK_RUN,case,cnoc_tile_xcheck_tb,$(addprefix $(OWN_CASE_RTL)/,rtl/cnoc_pkg.sv \
	        $(OWN_COMMON_RTL) $(OWN_TILE_RTL) $(OWN_RTL_MODELS) $(OWN_XCHECK_TILE_BENCH)),); then \
	    echo "own-xcheck-case: FAIL: the check passed a tile whose fold registers have no reset"; exit 1; \
	fi
	@test $$(grep -c '^ring[0-3]_out_cong  *control ' $(OWN_DIR)/xcheck_case/run.log) -eq 4 || \
	    { echo "own-xcheck-case: FAIL: the check failed for another reason"; exit 1; }
	@echo "own-xcheck-case: PASS: the check rejected the tile of $(OWN_XCHECK_CASE)"
