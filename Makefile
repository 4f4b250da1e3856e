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
include tools/equiv.mk

# Simulation, model checking
include tools/sim_tile.mk
include tools/sim_fabric.mk
include murphi/model.mk

# Checks of every landing (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh
