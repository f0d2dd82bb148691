#!/usr/bin/env bash
# Full build and sign-off
# Builds both levels from the sources to GDS, runs signoff on each and the
# project's own scripts, and ends with the count of passed and failed steps.
# A step that cannot run counts as failed, and the later steps still run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/release

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/release/$name.log
    local start=$SECONDS
    echo "signoff-all $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff-all $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff-all $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# Only SIGNOFF PASS is signed off, but the figures are recorded either way.
signoff_whole() {
    signoff run "$1" --record | tee /dev/stderr | grep -q "^SIGNOFF PASS"
}

partition_results=build/partition/results/asap7/spmv_partition/base
cluster_results=build/cluster/results/asap7/spmv_cluster/base

# Partition
step partition-layout make partition-gds partition-abstract partition-picture
step partition-signoff signoff_whole signoff/partition.toml
step xcheck make xcheck
step xcheck-netlist make xcheck-netlist XCHECK_NETLIST=$partition_results/6_final.v
step scan-shift make scan-shift SCAN_NETLIST=$partition_results/6_final.v
step metrics-partition make metrics-partition
step ir-maps-partition make ir-maps-partition

# Cluster
step cluster-sources make cluster-sources
step cluster-layout make cluster-gds cluster-views cluster-picture
step cluster-signoff signoff_whole signoff/cluster.toml
step scan-shift-cluster make scan-shift-cluster SCAN_NETLIST=$partition_results/6_final.v \
    SCAN_CLUSTER_NETLIST=$cluster_results/6_final.v
step bist-netlist make bist-netlist BIST_PARTITION_NETLIST=$partition_results/6_final.v \
    BIST_CLUSTER_NETLIST=$cluster_results/6_final.v
step bist-netlist-bad make bist-netlist-bad BIST_PARTITION_NETLIST=$partition_results/6_final.v \
    BIST_CLUSTER_NETLIST=$cluster_results/6_final.v
step flat-timing make flat-timing
step metrics-cluster make metrics-cluster
step ir-maps-cluster make ir-maps-cluster

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
