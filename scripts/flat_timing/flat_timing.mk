# Flat timing across the cluster hierarchy

PYTHON ?= python3

# Netlists and parasitics of both levels, from their sign-off runs. A SPEF
# folder holds one file for each corner, SS.spef and FF.spef.
FLAT_PARTITION_NETLIST ?= build/signoff/partition/layout/final.v
FLAT_PARTITION_SPEF_DIR ?= build/signoff/partition/parasitics
FLAT_CLUSTER_NETLIST ?= build/signoff/cluster/layout/final.v
FLAT_CLUSTER_SPEF_DIR ?= build/signoff/cluster/parasitics
FLAT_WORK ?= build/flat
FLAT_THREADS ?= 4

FLAT_INPUTS = --partition-netlist $(FLAT_PARTITION_NETLIST) --partition-spef-dir $(FLAT_PARTITION_SPEF_DIR) \
              --cluster-netlist $(FLAT_CLUSTER_NETLIST) --cluster-spef-dir $(FLAT_CLUSTER_SPEF_DIR) \
              --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-bad

# Both modes at SS and FF, one corner a session
flat-timing:
	$(PYTHON) scripts/flat_timing/run.py $(FLAT_INPUTS) --work $(FLAT_WORK)

# One more register on one copy's stream
# This succeeds only when the script runs and fails on the latency check.
flat-timing-bad:
	$(PYTHON) scripts/flat_timing/run.py $(FLAT_INPUTS) --work $(FLAT_WORK)/bad --corners SS --modes func \
	    --bad tests/cases/flat_bad/extra_stage.txt --expect-fail latency
