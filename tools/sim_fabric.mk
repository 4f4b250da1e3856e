# ============================================================================
# sim_fabric.mk : fabric testbench in Verilator and Poppy
# ============================================================================

SIMF_DIR        := $(BUILD)/sim_fabric
SIMF_TOP        := cnoc_fabric_tb
SIMF_PERIOD     := 0.7407
SIMF_JOBS       := 4

# Packages first, then design and bench
SIMF_RTL        := rtl/cnoc_pkg.sv rtl/fabric/cnoc_site_pkg.sv \
                   $(sort $(wildcard rtl/common/*.sv)) \
                   $(sort $(wildcard rtl/tile/*.sv)) \
                   $(filter-out rtl/fabric/cnoc_site_pkg.sv,$(sort $(wildcard rtl/fabric/*.sv)))

# The link monitor binds into the design, so it is left out of the sign-off
# bench, which must not reach inside the design and also runs on netlists
SIMF_BENCH      := model/cnoc_ref_pkg.sv tb/fabric/cnoc_fabric_tb_pkg.sv \
                   tb/fabric/cnoc_cluster_model.sv tb/fabric/cnoc_apb_driver.sv \
                   tb/fabric/cnoc_fabric_link_monitor.sv tb/fabric/cnoc_fabric_tb.sv
SIMF_INCLUDES   := tb/fabric/cnoc_fabric_meet.svh
SIMF_MODELS     := tb/models/cnoc_cell_models.sv
SIMF_SOURCES    := $(SIMF_RTL) $(SIMF_MODELS) $(SIMF_BENCH)

# First resets of a run at their minimum length, together and each alone
SIMF_RESET_RUNS := test=reset_start,minimum=both test=reset_start,minimum=rst_n \
                   test=reset_start,minimum=presetn

SIMF_RUNS       := test=workload test=zero_load test=r2 test=apb test=meet test=resets \
                   test=cluster_reset test=congestion test=random,seed=1,cycles=2500 test=random,seed=2,cycles=2500 \
                   $(SIMF_RESET_RUNS)

# Poppy starts the design from random flop contents in these runs
SIMF_POPPY_RANDOM := test=resets $(SIMF_RESET_RUNS)

# Start states of the reset runs in sim-fabric-poppy-resets
SIMF_POPPY_STARTS := four-state random:7 random:11

# ----------------------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------------------
# The stamp file is rewritten only when the sources' hash changes, so builds
# follow content and not file dates.

SIMF_STAMP      := $(SIMF_DIR)/sources.stamp
SIMF_HASH       := $(shell cat $(SIMF_SOURCES) $(SIMF_INCLUDES) tools/sim_fabric.mk 2>/dev/null | sha256sum | cut -c1-64)

$(SIMF_STAMP): FORCE_SIMF
	@mkdir -p $(SIMF_DIR)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(SIMF_HASH)" ]; then echo "$(SIMF_HASH)" > $@; fi

.PHONY: FORCE_SIMF
FORCE_SIMF:

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

SIMF_VERILATOR  := verilator
SIMF_VFLAGS     := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -O2 -j $(SIMF_JOBS) --top-module $(SIMF_TOP)
SIMF_BIN        := $(SIMF_DIR)/verilator/V$(SIMF_TOP)

$(SIMF_BIN): $(SIMF_STAMP)
	@rm -rf $(SIMF_DIR)/verilator
	$(SIMF_VERILATOR) $(SIMF_VFLAGS) -Mdir $(SIMF_DIR)/verilator $(SIMF_SOURCES) \
	  > $(SIMF_DIR)/verilator_build.log 2>&1 || { tail -30 $(SIMF_DIR)/verilator_build.log; exit 1; }

.PHONY: sim-fabric
sim-fabric: $(SIMF_BIN)
	@cd $(SIMF_DIR) && rm -f runs.txt
	@status=0; start=$$(date +%s.%N); \
	for run in $(SIMF_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(SIMF_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  t0=$$(date +%s.%N); \
	  timeout 300 $(SIMF_BIN) $$args +period_ns=$(SIMF_PERIOD) > $$log 2>&1; rc=$$?; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    verdict=FAIL; status=1; else verdict=PASS; fi; \
	  printf '%-24s %-5s %6.1f s  %s\n' "$$run" "$$verdict" "$$(echo "$$t1 - $$t0" | bc)" \
	    "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ' | cut -c1-200)" \
	    | tee -a $(SIMF_DIR)/runs.txt; \
	done; \
	end=$$(date +%s.%N); \
	printf 'total %0.1f s\n' "$$(echo "$$end - $$start" | bc)" | tee -a $(SIMF_DIR)/runs.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------

SIMF_POPPY      := poppy
SIMF_PFLAGS     := --timescale 1ns/1ps --top $(SIMF_TOP) --threads 1 --build-threads $(SIMF_JOBS)

.PHONY: sim-fabric-poppy
sim-fabric-poppy: $(SIMF_STAMP)
	@mkdir -p $(SIMF_DIR)/poppy
	@printf '%s\n' $(SIMF_SOURCES) > $(SIMF_DIR)/poppy/files.f
	@status=0; \
	for run in $(SIMF_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(SIMF_DIR)/poppy/$$(echo $$run | tr '=,' '_-').log; \
	  extra=""; \
	  case " $(SIMF_POPPY_RANDOM) " in *" $$run "*) \
	    extra="--two-state=random:7 --two-state-module cnoc_fabric";; esac; \
	  timeout 1200 $(SIMF_POPPY) sim $(SIMF_PFLAGS) $$extra -f $(SIMF_DIR)/poppy/files.f \
	    $$args +period_ns=$(SIMF_PERIOD) > $$log 2>&1; rc=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    verdict=FAIL; status=1; else verdict=PASS; fi; \
	  printf '%-24s %-5s\n' "$$run" "$$verdict"; \
	done; \
	exit $$status

# The reset runs alone, from unknown flop contents and from two random ones
.PHONY: sim-fabric-poppy-resets
sim-fabric-poppy-resets: $(SIMF_STAMP)
	@mkdir -p $(SIMF_DIR)/poppy
	@printf '%s\n' $(SIMF_SOURCES) > $(SIMF_DIR)/poppy/files.f
	@status=0; \
	for run in $(SIMF_RESET_RUNS); do \
	  for start in $(SIMF_POPPY_STARTS); do \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    log=$(SIMF_DIR)/poppy/$$(echo $$run | tr '=,' '_-')-$$(echo $$start | tr ':' '_').log; \
	    extra=""; \
	    if [ $$start != four-state ]; then \
	      extra="--two-state=$$start --two-state-module cnoc_fabric"; fi; \
	    t0=$$(date +%s.%N); \
	    timeout 600 $(SIMF_POPPY) sim $(SIMF_PFLAGS) $$extra -f $(SIMF_DIR)/poppy/files.f \
	      $$args +period_ns=$(SIMF_PERIOD) > $$log 2>&1; rc=$$?; \
	    t1=$$(date +%s.%N); \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	      verdict=FAIL; status=1; else verdict=PASS; fi; \
	    printf '%-34s %-11s %-5s %6.1f s\n' "$$run" "$$start" "$$verdict" "$$(echo "$$t1 - $$t0" | bc)"; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bench checks on their bad inputs
# ----------------------------------------------------------------------------

# Arguments: patch name in tests/cases, plusargs, text of the expected error,
# and for SIMF_CASE any further Verilator options
define SIMF_CASE_COPY
	@rm -rf $(SIMF_DIR)/case_$(1) && mkdir -p $(SIMF_DIR)/case_$(1) && cp -r rtl model tb $(SIMF_DIR)/case_$(1)/
	@patch -s -p1 -d $(SIMF_DIR)/case_$(1) < tests/cases/$(1).patch || \
	    { echo "sim-fabric-cases: FAIL: $(1).patch does not apply to the RTL"; exit 1; }
endef

define SIMF_CASE_VERDICT
	if grep -q '^BENCH PASS' run.log && ! grep -q '^BENCH FAIL' run.log && [ $$rc -eq 0 ]; then \
	  echo "sim-fabric-cases: FAIL: $(2) passed with $(1).patch"; exit 1; fi; \
	grep -Eq '$(3)' run.log || \
	    { echo "sim-fabric-cases: FAIL: $(2) failed for another reason with $(1).patch"; exit 1; }; \
	echo "sim-fabric-cases: PASS: $(2) rejected $(1).patch"
endef

define SIMF_CASE
	$(call SIMF_CASE_COPY,$(1))
	@cd $(SIMF_DIR)/case_$(1) && \
	$(SIMF_VERILATOR) $(SIMF_VFLAGS) $(4) -Mdir obj $(SIMF_SOURCES) > build.log 2>&1 || \
	    { echo "sim-fabric-cases: FAIL: the bench does not build with $(1).patch"; exit 1; }; \
	timeout 300 obj/V$(SIMF_TOP) $(2) +period_ns=$(SIMF_PERIOD) > run.log 2>&1; rc=$$?; \
	$(call SIMF_CASE_VERDICT,$(1),$(2),$(3))
endef

# The same in four states, from unknown flop contents
define SIMF_CASE_POPPY
	$(call SIMF_CASE_COPY,$(1))
	@cd $(SIMF_DIR)/case_$(1) && printf '%s\n' $(SIMF_SOURCES) > files.f && \
	timeout 600 $(SIMF_POPPY) sim $(SIMF_PFLAGS) -f files.f $(2) +period_ns=$(SIMF_PERIOD) \
	  > run.log 2>&1; rc=$$?; \
	$(call SIMF_CASE_VERDICT,$(1),$(2),$(3))
endef

# Each case builds its own copy of the bench in its own folder, so the cases
# are targets of their own that make -j can run side by side.
SIMF_CASE_TARGETS := sim-fabric-case-dateline sim-fabric-case-injection sim-fabric-case-swallow \
                     sim-fabric-case-credit-reset sim-fabric-case-clear sim-fabric-case-snap-any \
                     sim-fabric-case-snap-late

.PHONY: sim-fabric-cases $(SIMF_CASE_TARGETS)
sim-fabric-cases: $(SIMF_CASE_TARGETS)

sim-fabric-case-dateline:
	$(call SIMF_CASE,cnoc_dateline_vc_kept,+test=r2,escape VC 0. expected 1)

sim-fabric-case-injection:
	$(call SIMF_CASE,cnoc_injection_vc1_kept,+test=r2,escape VC 1. expected 0)

# The swallow case is built without the RTL's assertions. The tile's credit
# counter check would stop the run first, and the netlist runs, which have no
# assertions, rely on the cluster model's own check.
sim-fabric-case-swallow:
	$(call SIMF_CASE,cnoc_local_credit_not_swallowed,+test=cluster_reset,beyond the [0-9]+ entries the cluster advertised,--no-assert)

sim-fabric-case-credit-reset:
	$(call SIMF_CASE_POPPY,cnoc_local_credit_no_reset,+test=reset_start +minimum=both,unknown ready. valid or credit)

sim-fabric-case-clear:
	$(call SIMF_CASE,cnoc_counter_clear_drops_count,+test=meet,snapshot and clear of counter [0-9]+ in a stream: )

sim-fabric-case-snap-any:
	$(call SIMF_CASE,cnoc_apb_snap_any_command,+test=meet,after an APB reset and a clear and a set mode)

sim-fabric-case-snap-late:
	$(call SIMF_CASE,cnoc_apb_snap_late,+test=meet,SNAP_LO right after the snapshot command)

# ----------------------------------------------------------------------------
# Pin record of every tile copy
# ----------------------------------------------------------------------------

# The virus run with a recorder bound into each tile copy. It writes one
# stimulus file per copy for the router bench's replay, from reset to the
# end of the first SIMF_RECORD_CYCLES cycles of the virus window.
SIMF_RECORD_DIR    := $(BUILD)/tile_ir_copies/stimulus
SIMF_RECORD_CYCLES := 3000
SIMF_RECORD_BIN    := $(SIMF_DIR)/record/V$(SIMF_TOP)
SIMF_RECORD_PROBE  := tb/fabric/cnoc_tile_probe.sv

$(SIMF_RECORD_BIN): $(SIMF_STAMP) $(SIMF_RECORD_PROBE)
	@rm -rf $(SIMF_DIR)/record
	$(SIMF_VERILATOR) $(SIMF_VFLAGS) -Mdir $(SIMF_DIR)/record $(SIMF_SOURCES) $(SIMF_RECORD_PROBE) \
	  > $(SIMF_DIR)/record_build.log 2>&1 || { tail -30 $(SIMF_DIR)/record_build.log; exit 1; }

.PHONY: sim-fabric-record
sim-fabric-record: $(SIMF_RECORD_DIR)/record.log

# Redone only when the bench or the design changes
$(SIMF_RECORD_DIR)/record.log: $(SIMF_RECORD_BIN)
	@rm -rf $(SIMF_RECORD_DIR)
	@mkdir -p $(SIMF_RECORD_DIR)
	@log=$(SIMF_RECORD_DIR)/record.run; \
	timeout 600 $(SIMF_RECORD_BIN) +test=workload +record=$(SIMF_RECORD_DIR) \
	  +record_cycles=$(SIMF_RECORD_CYCLES) +period_ns=$(SIMF_PERIOD) > $$log 2>&1; rc=$$?; \
	grep '^probe:' $$log; \
	recorded=$$(grep -c '^probe: u_tile[0-7] recorded $(SIMF_RECORD_CYCLES) window cycles' $$log); \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ $$recorded -ne 8 ]; then \
	  echo "sim-fabric-record: FAIL: exit $$rc, $$recorded of 8 copies recorded, verdict '$$last'"; \
	  rm -f $(SIMF_RECORD_DIR)/*.stim; exit 1; \
	fi; \
	mv $$log $@; \
	echo "sim-fabric-record: PASS: 8 copies recorded in $(SIMF_RECORD_DIR)"

# ----------------------------------------------------------------------------
# COMMAND handshake under a skewed APB reset
# ----------------------------------------------------------------------------

# Two copies of the APB block stand for the two ends of the reset net, so the
# bench runs on the three units alone, in Verilator and in four states.
SIMF_SKEW_DIR     := $(SIMF_DIR)/command_skew
SIMF_SKEW_TOP     := cnoc_command_skew_tb
SIMF_SKEW_SOURCES := rtl/common/cnoc_sync.sv rtl/fabric/cnoc_apb_regs.sv rtl/fabric/cnoc_counter_ctrl.sv \
                     tb/fabric/cnoc_command_skew_tb.sv
SIMF_SKEW_VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                     -O2 -j $(SIMF_JOBS) --top-module $(SIMF_SKEW_TOP)
SIMF_SKEW_PFLAGS  := --timescale 1ns/1ps --top $(SIMF_SKEW_TOP) --threads 1 --build-threads $(SIMF_JOBS)
SIMF_SKEW_STARTS  := four-state random:7 random:11
SIMF_SKEW_CASE    := cnoc_apb_fields_reset

# $(1): folder holding rtl and tb, $(2): log folder
define SIMF_SKEW_RUN
	@mkdir -p $(2)
	@cd $(1) && $(SIMF_VERILATOR) $(SIMF_SKEW_VFLAGS) -Mdir $(abspath $(2))/verilator $(SIMF_SKEW_SOURCES) \
	  > $(abspath $(2))/verilator_build.log 2>&1 || { tail -30 $(abspath $(2))/verilator_build.log; exit 1; }
	@printf '%s\n' $(SIMF_SKEW_SOURCES) > $(2)/files.f
	@status=0; \
	timeout 120 $(2)/verilator/V$(SIMF_SKEW_TOP) > $(2)/verilator.log 2>&1; rc=$$?; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/verilator.log | tail -1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then v=PASS; else v=FAIL; status=1; fi; \
	echo "command_skew verilator $$v"; \
	for start in $(SIMF_SKEW_STARTS); do \
	  extra=""; \
	  if [ $$start != four-state ]; then extra="--two-state=$$start --two-state-module cnoc_apb_regs"; fi; \
	  log=$(abspath $(2))/poppy_$$(echo $$start | tr ':' '_').log; \
	  (cd $(1) && timeout 300 $(SIMF_POPPY) sim $(SIMF_SKEW_PFLAGS) $$extra -f $(abspath $(2))/files.f) \
	    > $$log 2>&1; rc=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then v=PASS; else v=FAIL; status=1; fi; \
	  echo "command_skew $$start $$v"; \
	done; \
	exit $$status
endef

.PHONY: sim-command-skew sim-command-skew-case
sim-command-skew:
	$(call SIMF_SKEW_RUN,.,$(SIMF_SKEW_DIR))

# With the fields reset again, every run must fail on a wrong command
sim-command-skew-case:
	@rm -rf $(SIMF_SKEW_DIR)_case && mkdir -p $(SIMF_SKEW_DIR)_case/tree && cp -r rtl tb $(SIMF_SKEW_DIR)_case/tree/
	@patch -s -p1 -d $(SIMF_SKEW_DIR)_case/tree < tests/cases/$(SIMF_SKEW_CASE).patch || \
	    { echo "sim-command-skew-case: FAIL: $(SIMF_SKEW_CASE).patch does not apply to the RTL"; exit 1; }
	@! $(MAKE) --no-print-directory sim-command-skew-run SKEW_TREE=$(SIMF_SKEW_DIR)_case/tree \
	    SKEW_LOGS=$(SIMF_SKEW_DIR)_case/logs > $(SIMF_SKEW_DIR)_case/run.txt 2>&1 || \
	    { echo "sim-command-skew-case: FAIL: the bench passed with $(SIMF_SKEW_CASE).patch"; exit 1; }
	@for log in $(SIMF_SKEW_DIR)_case/logs/verilator.log $(SIMF_SKEW_DIR)_case/logs/poppy_*.log; do \
	  grep -q 'BENCH FAIL' $$log && grep -Eq 'carried out .* against written' $$log || \
	    { echo "sim-command-skew-case: FAIL: $$log does not fail on a wrong command"; exit 1; }; \
	done
	@echo "sim-command-skew-case: PASS: every run rejected $(SIMF_SKEW_CASE).patch"

.PHONY: sim-command-skew-run
sim-command-skew-run:
	$(call SIMF_SKEW_RUN,$(SKEW_TREE),$(SKEW_LOGS))
