#!/usr/bin/env bash
# Full build and sign-off
# Builds both levels from the sources to GDS, runs signoff on each and the
# project's own scripts, and ends with the count of passed and failed steps.
# A step that cannot run counts as failed, and the later steps still run.
# Steps that share no input run side by side in lanes, which keeps the
# cluster's flow on its own 10 threads and the rest beside it.
set -uo pipefail
cd "$(dirname "$0")/.."
release=build/release
rm -rf $release
mkdir -p $release/status

step() {
    local name=$1
    shift
    local log=$release/$name.log
    local start=$SECONDS
    echo "signoff-all $name: started at $(date -u +%H:%M:%S): $*"
    if "$@" >"$log" 2>&1; then
        echo "passed $((SECONDS - start))" > $release/status/$name
        echo "signoff-all $name: passed in $((SECONDS - start)) s"
    else
        echo "failed $((SECONDS - start))" > $release/status/$name
        echo "signoff-all $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# Only SIGNOFF PASS is signed off, but the figures are recorded either way.
signoff_whole() {
    signoff run "$1" --record "${@:2}" | tee /dev/stderr | grep -q "^SIGNOFF PASS"
}

partition_results=build/partition/results/asap7/spmv_partition/base
cluster_results=build/cluster/results/asap7/spmv_cluster/base

# Partition layout and abstract, which the cluster needs
step partition-layout make partition-gds partition-abstract partition-picture

# Partition checks, beside the cluster's flow
partition_lane() {
    step partition-signoff signoff_whole signoff/partition.toml -j 3
    step xcheck make xcheck
    step xcheck-netlist make xcheck-netlist XCHECK_NETLIST=$partition_results/6_final.v
    step scan-shift make scan-shift SCAN_NETLIST=$partition_results/6_final.v
    step metrics-partition make metrics-partition
    step ir-maps-partition make ir-maps-partition
}
partition_lane &
partition_pid=$!

# Cluster layout
step cluster-sources make cluster-sources
step cluster-layout make cluster-gds cluster-views cluster-picture

# Cluster simulations, beside the cluster's sign-off
cluster_lane() {
    step scan-shift-cluster make scan-shift-cluster SCAN_NETLIST=$partition_results/6_final.v \
        SCAN_CLUSTER_NETLIST=$cluster_results/6_final.v
    step bist-netlist make bist-netlist BIST_PARTITION_NETLIST=$partition_results/6_final.v \
        BIST_CLUSTER_NETLIST=$cluster_results/6_final.v
    step bist-netlist-bad make bist-netlist-bad BIST_PARTITION_NETLIST=$partition_results/6_final.v \
        BIST_CLUSTER_NETLIST=$cluster_results/6_final.v
}
wait $partition_pid
cluster_lane &
cluster_pid=$!
step cluster-signoff signoff_whole signoff/cluster.toml -j 11
wait $cluster_pid

# Checks on the cluster's sign-off results
step flat-timing make flat-timing
step metrics-cluster make metrics-cluster
step ir-maps-cluster make ir-maps-cluster

# Count the steps
echo
passed=0
failed=()
for file in $release/status/*; do
    read -r verdict seconds < "$file"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed+=("$(basename "$file")")
    fi
done
if [ ${#failed[@]} -gt 0 ]; then
    echo "failed steps: ${failed[*]}"
fi
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
