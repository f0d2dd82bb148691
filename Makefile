# Iloilo-SPMV build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff

-include flow/partition/partition.mk
-include flow/cluster/cluster.mk
include scripts/verification.mk
-include scripts/flat_timing/flat_timing.mk
-include scripts/bist_netlist/bist_netlist.mk
-include scripts/metrics/metrics.mk
-include scripts/ir_maps/ir_maps.mk

.PHONY: help test model-check cases cases-check bench bench-partition bench-cluster signoff handoff

help:
	@echo "make test             the landing checks that CI runs"
	@echo "make model-check      reference model self-test and case check"
	@echo "make bench            signoff lock, design and bench at both levels"
	@echo "make signoff          both levels from the sources to GDS, signoff and the own scripts (hours)"
	@echo "make handoff          collect the hand-off views with a manifest (HANDOFF_RUN=name), after make signoff"

# landing checks, as CI runs them
test:
	scripts/landing_checks.sh

# reference model
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# sign-off groups that need only the sources
bench: bench-partition bench-cluster

bench-partition:
	$(SIGNOFF) run signoff/partition.toml --only lock,design,bench

bench-cluster:
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench

# full build and sign-off, outside CI
signoff:
	scripts/signoff_all.sh

# hand-off views
handoff: cluster-views cluster-handoff-sdc
	scripts/handoff.sh
