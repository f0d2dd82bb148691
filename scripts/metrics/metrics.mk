# Layout metrics

PYTHON ?= python3
METRICS_THREADS ?= 2

.PHONY: metrics-partition metrics-cluster metrics-bad

# Partition: starting utilization, outline, SLVT share and port register clocks
# METRICS_PARTITION_SPEF may name signoff's extracted parasitics instead of
# the flow's.
METRICS_PARTITION_SPEF ?=

metrics-partition:
	$(PYTHON) scripts/metrics/run.py --level partition --threads $(METRICS_THREADS) \
	    $(if $(METRICS_PARTITION_SPEF),--spef $(METRICS_PARTITION_SPEF))

# Cluster: outline, channels, SLVT share and port register clocks
METRICS_CLUSTER_ODB ?=
METRICS_CLUSTER_SPEF ?=

metrics-cluster:
	$(PYTHON) scripts/metrics/run.py --level cluster --threads $(METRICS_THREADS) \
	    $(if $(METRICS_CLUSTER_ODB),--odb $(METRICS_CLUSTER_ODB)) \
	    $(if $(METRICS_CLUSTER_SPEF),--spef $(METRICS_CLUSTER_SPEF))

# Bad inputs
# Each succeeds only when the script runs and fails on its bad case. The
# channel case needs only the placed copies, so the cluster's floorplan will do.
METRICS_BAD_CLUSTER_ODB ?= build/cluster/results/asap7/spmv_cluster/base/2_floorplan.odb

metrics-bad:
	$(PYTHON) scripts/metrics/run.py --level cluster --only channels --odb $(METRICS_BAD_CLUSTER_ODB) \
	    --patch tests/cases/metrics_bad/wide_channel.tcl --expect-fail channel_row0_column0_1 \
	    --work build/metrics/bad/channel
	$(PYTHON) scripts/metrics/run.py --level partition --only slvt \
	    --patch tests/cases/metrics_bad/slvt_swap.tcl --expect-fail slvt_share \
	    --work build/metrics/bad/slvt
	$(PYTHON) scripts/metrics/run.py --level partition --only skew --spef tests/cases/metrics_bad/unparsed.spef \
	    --expect-fail inputs --work build/metrics/bad/spef
