#!/usr/bin/env bash
# Hand-off views
# Collects the views that chip integration takes into build/handoff, with a
# checksum list. Every view must exist, so run make signoff first.
set -euo pipefail
cd "$(dirname "$0")/.."

partition_results=build/partition/results/asap7/spmv_partition/base
cluster_results=build/cluster/results/asap7/spmv_cluster/base
out=build/handoff

copy() {
    local from=$1
    local to=$2
    if [ ! -s "$from" ]; then
        echo "handoff: $from is missing; run make signoff first"
        exit 1
    fi
    mkdir -p "$(dirname "$to")"
    cp "$from" "$to"
    echo "handoff: $to"
}

# Cluster
copy $cluster_results/6_final.gds $out/cluster/spmv_cluster.gds
for view in spmv_cluster.lef spmv_cluster.v spmv_cluster_slow.lib spmv_cluster_typical.lib spmv_cluster_fast.lib; do
    [ -s $out/cluster/$view ] || { echo "handoff: $out/cluster/$view is missing; run make cluster-views"; exit 1; }
    echo "handoff: $out/cluster/$view"
done
for corner in SS TT FF; do
    copy build/signoff/cluster/parasitics/$corner.spef $out/cluster/spmv_cluster_$corner.spef
done
for mode in func shift; do
    copy constraints/cluster.$mode.sdc $out/cluster/spmv_cluster.$mode.sdc
done

# Partition
copy $partition_results/6_final.gds $out/partition/spmv_partition.gds
copy $partition_results/6_final.v $out/partition/spmv_partition.v
copy build/partition/abstract/spmv_partition.lef $out/partition/spmv_partition.lef
for corner in slow typical fast; do
    copy build/partition/abstract/spmv_partition_$corner.lib $out/partition/spmv_partition_$corner.lib
done
for corner in SS TT FF; do
    copy build/signoff/partition/parasitics/$corner.spef $out/partition/spmv_partition_$corner.spef
done
for mode in func shift; do
    copy constraints/partition.$mode.sdc $out/partition/spmv_partition.$mode.sdc
done

# IR maps at the peak workload
for level in partition cluster; do
    found=0
    for map in build/metrics/spmv_${level}_*_ir.png; do
        [ -s "$map" ] || continue
        copy "$map" $out/ir/$level/$(basename "$map")
        found=1
    done
    [ $found -eq 1 ] || { echo "handoff: no IR map of the $level; run make ir-maps-$level"; exit 1; }
done

# Checksums
(cd $out && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)
echo "handoff: $(wc -l < $out/SHA256SUMS) files in $out, listed in $out/SHA256SUMS"
