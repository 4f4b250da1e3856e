# ============================================================================
# model.mk : Murphi model checks of the link protocol
# ============================================================================

MODEL_DIR     := $(BUILD)/murphi
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_RUN     := murphi/run_model.sh

# Fault switches that must make each configuration fail. Ring faults run at
# depth 1, where one 2-flit packet per cluster already spans two buffers.
# R2 faults run with the dateline check off and must end in a deadlock.
MODEL_RING_FAULTS ?= 1 2 7
MODEL_R2_FAULTS   ?= 2 7
MODEL_PORT_FAULTS ?= 4 5 6
MODEL_PIPE_FAULTS ?= 1 2 3 4

MODEL_RING := PORT_MODEL=false BUDGET=1
MODEL_R2   := PORT_MODEL=false BUDGET=1 R2_CASE=true
MODEL_PORT := PORT_MODEL=true BUDGET=1 RESETS=1 WIRE=2

.PHONY: model
model:
	@status=0; \
	$(MODEL_RUN) murphi/cnoc_link.m link_ring pass $(MODEL_DIR) $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  $(MODEL_RING) || status=1; \
	$(MODEL_RUN) murphi/cnoc_link.m link_r2 pass $(MODEL_DIR) $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  $(MODEL_R2) || status=1; \
	$(MODEL_RUN) murphi/cnoc_link.m link_port pass $(MODEL_DIR) $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  $(MODEL_PORT) || status=1; \
	$(MODEL_RUN) murphi/cnoc_pipe.m pipe pass $(MODEL_DIR) $(MODEL_THREADS) $(MODEL_TIMEOUT) \
	  || status=1; \
	for fault in $(MODEL_RING_FAULTS); do \
	  $(MODEL_RUN) murphi/cnoc_link.m link_ring_fault$$fault fail $(MODEL_DIR) $(MODEL_THREADS) \
	    $(MODEL_TIMEOUT) $(MODEL_RING) DEPTH=1 FAULT=$$fault || status=1; \
	done; \
	for fault in $(MODEL_R2_FAULTS); do \
	  $(MODEL_RUN) murphi/cnoc_link.m link_r2_fault$$fault deadlock $(MODEL_DIR) $(MODEL_THREADS) \
	    $(MODEL_TIMEOUT) $(MODEL_R2) CLASS_CHECK=false FAULT=$$fault || status=1; \
	done; \
	for fault in $(MODEL_PORT_FAULTS); do \
	  $(MODEL_RUN) murphi/cnoc_link.m link_port_fault$$fault fail $(MODEL_DIR) $(MODEL_THREADS) \
	    $(MODEL_TIMEOUT) $(MODEL_PORT) FAULT=$$fault || status=1; \
	done; \
	for fault in $(MODEL_PIPE_FAULTS); do \
	  $(MODEL_RUN) murphi/cnoc_pipe.m pipe_fault$$fault fail $(MODEL_DIR) $(MODEL_THREADS) \
	    $(MODEL_TIMEOUT) FAULT=$$fault || status=1; \
	done; \
	exit $$status
