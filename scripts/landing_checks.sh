#!/usr/bin/env bash
# Landing checks
# Runs each step in order, keeps its log under build/checks, and ends with the
# count of passed and failed steps. A step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/checks/$name.log
    local start=$SECONDS
    echo "check $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "check $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "check $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# Run a step in the background
# Its verdict is collected by collect at the end.
background=()

step_background() {
    local name=$1
    shift
    echo "check $name: started in the background: $*"
    ( step "$name" "$@" > build/checks/$name.summary 2>&1
      grep -q ": passed in" build/checks/$name.summary ) &
    background+=("$name:$!")
}

collect() {
    local entry name pid
    for entry in "${background[@]}"; do
        name=${entry%%:*}
        pid=${entry##*:}
        if wait "$pid"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
        cat build/checks/$name.summary
    done
}

# Accept SIGNOFF PARTIAL, which a run with --only or --early gives when
# every check that ran passed or is listed as open.
signoff_step() {
    signoff run "$@" | tee /dev/stderr | grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)"
}

# The cluster's bench, with its long compile, runs beside the other steps.
step_background bench-cluster signoff_step signoff/cluster.toml --only lock,design,bench,mutants,coverage -j 11 \
    --out build/checks/so_cluster
step model make model-check
step bench-partition signoff_step signoff/partition.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/checks/so_partition
step xcheck make xcheck
step xcheck-bad make xcheck-bad
step ir-maps-bad make ir-maps-bad
step partition-place make partition-ci
step early-partition signoff_step signoff/partition.toml --early build/partition/results/asap7/spmv_partition/base/3_3_place_gp.odb --out build/checks/so_partition_early
step cluster-synth make cluster-synth
step early-cluster signoff_step signoff/cluster.toml --early "$(make -s cluster-early-netlist)" --out build/checks/so_cluster_early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
# the chains are stitched at global placement, which is where CI stops
placed=build/partition/results/asap7/spmv_partition/base/3_3_place_gp.odb
step scan-shift make scan-shift SCAN_NETLIST=$placed
step scan-shift-bad make scan-shift-bad SCAN_NETLIST=$placed
collect

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
