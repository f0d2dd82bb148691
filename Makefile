# Iloilo-SPMV build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff

-include flow/partition/partition.mk
-include flow/cluster/cluster.mk
include scripts/verification.mk

.PHONY: help test model-check cases cases-check bench bench-partition bench-cluster

help:
	@echo "make test             the landing checks that CI runs"
	@echo "make model-check      reference model self-test and case check"
	@echo "make bench            signoff lock, design and bench at both levels"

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
