# Memory test on the cluster netlist

PYTHON ?= python3

# Routed netlists, the partition's in all eight copies. Icarus takes about
# 5 minutes. BIST_SIMULATOR = verilator takes about as long, nearly all of it
# to build, and checks two states only.
BIST_CLUSTER_NETLIST ?= build/cluster/results/asap7/spmv_cluster/base/6_final.v
BIST_PARTITION_NETLIST ?= build/partition/results/asap7/spmv_partition/base/6_final.v
BIST_SIMULATOR ?= icarus
BIST_WORK ?= build/bistnet

BIST_INPUTS = --cluster-netlist $(BIST_CLUSTER_NETLIST) --partition-netlist $(BIST_PARTITION_NETLIST) \
              --simulator $(BIST_SIMULATOR)

# Memory of the bad case, bank 2 of the window in u_part5 (memory 48)
BIST_STUCK ?= u_part5/u_window/g_bank[2].u_bank/u_macro

.PHONY: bist-netlist bist-netlist-bad

# March C- on all 72 memories, started over APB
bist-netlist:
	$(PYTHON) scripts/bist_netlist/run.py $(BIST_INPUTS) --work $(BIST_WORK)

# One stuck bit in one memory
# This succeeds only when the test runs and fails on that memory alone.
bist-netlist-bad:
	$(PYTHON) scripts/bist_netlist/run.py $(BIST_INPUTS) --work $(BIST_WORK)/bad --stuck '$(BIST_STUCK)' \
	    --expect-fail
