# Verification scripts

PYTHON ?= python3

.PHONY: xcheck xcheck-netlist scan-shift scan-shift-cluster xcheck-bad scan-shift-bad scan-shift-cluster-bad

# Four-state reset check on the RTL of both levels
xcheck:
	$(PYTHON) scripts/xcheck/run.py

# Four-state reset check on the partition netlist
# Set XCHECK_NETLIST to a netlist or database, or leave it empty for the newest
# stage of the partition flow.
XCHECK_NETLIST ?=

xcheck-netlist:
	$(PYTHON) scripts/xcheck/run.py --level partition --netlist $(XCHECK_NETLIST)

# Scan shift through every chain of the partition netlist
SCAN_NETLIST ?=

scan-shift:
	$(PYTHON) scripts/scan_shift/run.py $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

# Scan shift through every chain of the cluster netlist
# Each partition copy is simulated with the partition netlist of
# SCAN_NETLIST, or with the newest stage of the partition flow. Icarus takes
# about 12 minutes. SCAN_SIMULATOR = verilator takes about 10, nearly all of it
# to build, and checks two states only.
SCAN_CLUSTER_NETLIST ?= build/cluster/results/asap7/spmv_cluster/base/6_final.v
SCAN_SIMULATOR ?= icarus

scan-shift-cluster:
	$(PYTHON) scripts/scan_shift/run.py --level cluster --netlist $(SCAN_CLUSTER_NETLIST) \
	    $(if $(SCAN_NETLIST),--partition-netlist $(SCAN_NETLIST)) --simulator $(SCAN_SIMULATOR)

# Bad inputs
# Each succeeds only when the script runs and fails on its bad case.
xcheck-bad:
	$(PYTHON) scripts/xcheck/run.py --level partition --rtl tests/cases/xcheck_bad/spmv_partition.sv \
	    --expect-fail --work build/vscripts/xcheck_bad

scan-shift-bad:
	$(PYTHON) scripts/scan_shift/run.py --fault tests/cases/scan_bad/cut.txt $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) \
	    --expect-fail --work build/vscripts/scan_bad/cut
	$(PYTHON) scripts/scan_shift/run.py --fault tests/cases/scan_bad/hold.txt $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) \
	    --expect-fail --work build/vscripts/scan_bad/hold

scan-shift-cluster-bad:
	$(PYTHON) scripts/scan_shift/run.py --level cluster --fault tests/cases/scan_bad/cluster_cut.txt \
	    --netlist $(SCAN_CLUSTER_NETLIST) $(if $(SCAN_NETLIST),--partition-netlist $(SCAN_NETLIST)) \
	    --expect-fail --work build/vscripts/scan_bad/cluster_cut
	$(PYTHON) scripts/scan_shift/run.py --level cluster --fault tests/cases/scan_bad/cluster_hold.txt \
	    --netlist $(SCAN_CLUSTER_NETLIST) $(if $(SCAN_NETLIST),--partition-netlist $(SCAN_NETLIST)) \
	    --simulator $(SCAN_SIMULATOR) --expect-fail --work build/vscripts/scan_bad/cluster_hold
