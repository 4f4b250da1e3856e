# ============================================================================
# sim_tile.mk : router tile testbench runs
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

SIMT_DIR     := $(BUILD)/sim_tile
SIMT_TOP     := cnoc_tile_tb
SIMT_THREADS := 4

SIMT_RTL     := rtl/cnoc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
SIMT_MODELS  := tb/models/cnoc_cell_models.sv
SIMT_BENCH   := model/cnoc_ref_pkg.sv tb/tile/cnoc_tile_tb_pkg.sv tb/tile/cnoc_tile_bench_pkg.sv \
                tb/tile/cnoc_tile_tb.sv
SIMT_SOURCES := $(SIMT_RTL) $(SIMT_MODELS) $(SIMT_BENCH)

# Run name and plusargs, the same as the sign-off configuration lists
SIMT_RUNS := workload:+test=workload \
             peak:+test=peak \
             sideband:+test=sideband \
             directed:+test=directed \
             race:+test=race \
             reset:+test=reset \
             random_1:+test=random+seed=1+loop=6 \
             random_2:+test=random+seed=2+loop=8 \
             random_3:+test=random+seed=3+loop=10 \
             random_4:+test=random+seed=4+loop=0 \
             stream:+test=stream

# Sign-off appends the clock period last, and so do these runs
SIMT_PERIOD := +period_ns=0.7407

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

SIMT_VERILATOR       := verilator
SIMT_VERILATOR_FLAGS := --binary --timing -j $(SIMT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                        --top-module $(SIMT_TOP)
SIMT_VERILATOR_DIR   := $(SIMT_DIR)/verilator
SIMT_BINARY          := $(SIMT_VERILATOR_DIR)/V$(SIMT_TOP)

# Rebuilt only when the sources or the options change
.PHONY: simt-build
simt-build:
	@mkdir -p $(SIMT_VERILATOR_DIR)
	@stamp=$$( { cat $(SIMT_SOURCES); echo '$(SIMT_VERILATOR_FLAGS)'; $(SIMT_VERILATOR) --version; } \
	    | sha256sum | cut -d' ' -f1 ); \
	if [ -x $(SIMT_BINARY) ] && [ "$$stamp" = "$$(cat $(SIMT_DIR)/verilator.stamp 2>/dev/null)" ]; then \
	  echo "sim-tile: build is current"; \
	else \
	  rm -f $(SIMT_DIR)/verilator.stamp; \
	  echo "sim-tile: building $(SIMT_TOP)"; \
	  $(SIMT_VERILATOR) $(SIMT_VERILATOR_FLAGS) -Mdir $(SIMT_VERILATOR_DIR) $(SIMT_SOURCES) \
	    > $(SIMT_DIR)/build.log 2>&1 || { tail -20 $(SIMT_DIR)/build.log; exit 1; }; \
	  echo "$$stamp" > $(SIMT_DIR)/verilator.stamp; \
	fi

# A run passes only when its last line, before the simulator's own closing
# report (lines that start with "- "), is BENCH PASS; a crash, a missing
# verdict or a time-out fails it.
.PHONY: sim-tile
sim-tile: simt-build
	@failed=0; total_start=$$(date +%s.%N); \
	printf '%-10s %-8s %8s  %s\n' run result seconds figures; \
	for entry in $(SIMT_RUNS); do \
	  name=$${entry%%:*}; args=$$(echo "$${entry#*:}" | sed 's/+/ +/g'); \
	  log=$(SIMT_DIR)/$$name.log; start=$$(date +%s.%N); \
	  timeout 120 $(SIMT_BINARY) $$args $(SIMT_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  printf '%-10s %-8s %8.2f  %s\n' $$name $$result $$seconds "$$figures"; \
	done; \
	printf 'total %.2f seconds\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

SIMT_POPPY_DIR := $(SIMT_DIR)/poppy

# Every run in four states, where the bench fails on an unknown control
# output after reset; the workload also runs from a random start state.
.PHONY: sim-tile-poppy
sim-tile-poppy:
	@mkdir -p $(SIMT_POPPY_DIR)
	@printf '%s\n' $(SIMT_SOURCES) > $(SIMT_POPPY_DIR)/files.f
	@failed=0; \
	for entry in $(SIMT_RUNS) workload_random:+test=workload; do \
	  name=$${entry%%:*}; args=$$(echo "$${entry#*:}" | sed 's/+/ +/g'); \
	  extra=""; \
	  if [ $$name = workload_random ]; then extra="--two-state=random:7 --two-state-module cnoc_tile"; fi; \
	  log=$(SIMT_POPPY_DIR)/$$name.log; start=$$(date +%s.%N); \
	  timeout 600 $(TOOLS_SIM) sim -f $(SIMT_POPPY_DIR)/files.f --top $(SIMT_TOP) --threads $(SIMT_THREADS) \
	    --cache $(SIMT_POPPY_DIR)/cache $$extra $$args $(SIMT_PERIOD) > $$log 2>&1; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-16s %-6s %8.2f\n' $$name $$result $$seconds; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bench checks on their bad inputs
# ----------------------------------------------------------------------------

# Arguments: patch name in tests/cases, plusargs, text of the expected error,
# and any further Verilator options
define SIMT_CASE
	@rm -rf $(SIMT_DIR)/case_$(1) && mkdir -p $(SIMT_DIR)/case_$(1) && cp -r rtl model tb $(SIMT_DIR)/case_$(1)/
	@patch -s -p1 -d $(SIMT_DIR)/case_$(1) < tests/cases/$(1).patch || \
	    { echo "sim-tile-cases: FAIL: $(1).patch does not apply to the RTL"; exit 1; }
	@cd $(SIMT_DIR)/case_$(1) && \
	$(SIMT_VERILATOR) $(SIMT_VERILATOR_FLAGS) $(4) -Mdir obj $(SIMT_SOURCES) > build.log 2>&1 || \
	    { echo "sim-tile-cases: FAIL: the bench does not build with $(1).patch"; exit 1; }; \
	timeout 120 obj/V$(SIMT_TOP) $(2) $(SIMT_PERIOD) > run.log 2>&1; \
	if [ "$$(grep -v '^- ' run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "sim-tile-cases: FAIL: $(2) passed with $(1).patch"; exit 1; fi; \
	grep -Eq '$(3)' run.log || \
	    { echo "sim-tile-cases: FAIL: $(2) failed for another reason with $(1).patch"; exit 1; }; \
	echo "sim-tile-cases: PASS: $(2) rejected $(1).patch"
endef

# The held-credit case is built without the RTL's assertions. The output
# port's credit assertion would stop the run first, and the mutant and
# netlist runs, which have no assertions, rely on the sink model's check.
.PHONY: sim-tile-cases
sim-tile-cases:
	$(call SIMT_CASE,cnoc_route_table_yminus_unheld,+test=directed,left on direction)
	$(call SIMT_CASE,cnoc_handover_extra_bubble,+test=stream,flits per cycle. below)
	$(call SIMT_CASE,cnoc_credit_late_use,+test=stream,flits per cycle. below)
	$(call SIMT_CASE,cnoc_held_credit_vc1_ignored,+test=directed,flit on VC 1 in cycle [0-9]+ without a credit,--no-assert)

# ----------------------------------------------------------------------------
# Replay of each tile copy
# ----------------------------------------------------------------------------

# Every copy's pins from the fabric virus run, on the RTL; each run must give
# the copy's recorded outputs in every cycle
SIMT_REPLAY_COPIES := 0 1 2 3 4 5 6 7

.PHONY: sim-tile-replay sim-tile-replay-case
sim-tile-replay: simt-build sim-fabric-record
	@failed=0; \
	for copy in $(SIMT_REPLAY_COPIES); do \
	  log=$(SIMT_DIR)/replay_$$copy.log; \
	  timeout 120 $(SIMT_BINARY) +test=replay +copy=$$copy +stimulus=$(SIMF_RECORD_DIR)/copy$$copy.stim \
	    $(SIMT_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  echo "$$(grep '^replay: copy' $$log || echo "replay: copy $$copy, no summary"); $$verdict"; \
	done; \
	exit $$failed

# One credit bit of copy 0's recorded outputs is flipped inside the window;
# the replay must fail on that cycle alone
SIMT_REPLAY_CASE_LINE := 1500

sim-tile-replay-case: simt-build sim-fabric-record
	@stimulus=$(SIMT_DIR)/replay_case.stim; log=$(SIMT_DIR)/replay_case.log; \
	awk -v line=$(SIMT_REPLAY_CASE_LINE) 'NR == line { \
	    last = index("0123456789abcdef", substr($$0, length($$0), 1)); \
	    $$0 = substr($$0, 1, length($$0) - 1) substr("1032547698badcfe", last, 1) } { print }' \
	    $(SIMF_RECORD_DIR)/copy0.stim > $$stimulus; \
	test $$(cmp -l $(SIMF_RECORD_DIR)/copy0.stim $$stimulus | wc -l) -eq 1 || \
	    { echo "sim-tile-replay-case: FAIL: the bad stimulus was not made"; exit 1; }; \
	timeout 120 $(SIMT_BINARY) +test=replay +copy=0 +stimulus=$$stimulus $(SIMT_PERIOD) > $$log 2>&1; \
	grep '^replay: copy\|^ERROR' $$log; \
	grep -q '^replay: copy 0, .* 1 with a stream mismatch' $$log && \
	    [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH FAIL" ] || \
	    { echo "sim-tile-replay-case: FAIL: the replay did not reject the flipped credit, see $$log"; exit 1; }
	@echo "sim-tile-replay-case: the replay rejected the flipped credit bit"
