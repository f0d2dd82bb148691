#!/usr/bin/env bash
# Hand-off view load check
# Usage: scripts/handoff/load_check.sh FILE...
# Each LEF is read in OpenROAD after the kit's technology LEF, each Liberty
# file in OpenSTA, and each SDC in OpenSTA with the netlist beside it and the
# views that the netlist uses, one file a session. An SDC of the cluster,
# spmv_cluster_CORNER.MODE.sdc, is read with spmv_cluster.v, the partition's
# view of its corner from the hand-off's partition folder and the kit's
# libraries of that corner.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -eq 0 ]; then
    echo "load_check: FAIL no files to load"
    exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
    echo "load_check: FAIL FLOW_HOME is not set, so the kit's technology LEF cannot be found"
    exit 1
fi
export LOAD_TECH_LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT

# The kit's libraries of a corner, as the cluster's flow lists them
declare -A kit
kit_libraries() {
    local variable
    case $1 in
        slow) variable=WC_NLDM_LIB_FILES ;;
        typical) variable=TC_NLDM_LIB_FILES ;;
        fast) variable=BC_NLDM_LIB_FILES ;;
        *) return 1 ;;
    esac
    if [ -z "${kit[$1]:-}" ]; then
        kit[$1]=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/cluster/config.mk \
            "print-$variable" 2>/dev/null | sed -n "s/^$variable: //p")
    fi
    [ -n "${kit[$1]}" ]
}

failed=0
for view in "$@"; do
    log=$logs/$(basename "$view").log
    case $view in
        *.lef) command=(openroad -no_init -exit "$here/load_view.tcl") ;;
        *.lib) command=(sta -no_splash -exit "$here/load_view.tcl") ;;
        */spmv_cluster_*.*.sdc)
            folder=$(dirname "$view")
            corner=$(basename "$view" | sed -E 's/^spmv_cluster_([a-z]+)\..*$/\1/')
            partition_view=$folder/../partition/spmv_partition_$corner.lib
            if ! kit_libraries "$corner"; then
                echo "load_check: FAIL $view: no kit libraries for the corner '$corner'"
                failed=$((failed + 1))
                continue
            fi
            if [ ! -s "$folder/spmv_cluster.v" ] || [ ! -s "$partition_view" ]; then
                echo "load_check: FAIL $view: $folder/spmv_cluster.v or $partition_view is missing"
                failed=$((failed + 1))
                continue
            fi
            export LOAD_SDC=$view LOAD_NETLIST=$folder/spmv_cluster.v LOAD_TOP=spmv_cluster
            export LOAD_LIBS="${kit[$corner]} $partition_view"
            command=(sta -no_splash -exit "$here/load_sdc.tcl")
            ;;
        *)
            echo "load_check: FAIL $view: neither LEF, Liberty nor a cluster SDC"
            failed=$((failed + 1))
            continue
            ;;
    esac
    if [ ! -s "$view" ]; then
        echo "load_check: FAIL $view: missing or empty"
        failed=$((failed + 1))
        continue
    fi

    # Load the view, with a time-out
    LOAD_VIEW=$view timeout 600 "${command[@]}" > "$log" 2>&1
    code=$?
    loaded=$(grep -m 1 '^load_check: loaded ' "$log" | sed 's/^load_check: loaded //')
    errors=$(grep -E '^(Error|\[ERROR|load_check: error)' "$log" | head -3 | paste -sd ';' | sed 's/;/; /g')
    # A warning while an SDC is read means a constraint that was dropped.
    if [[ $view == *.sdc ]]; then
        dropped=$(sed -n '/^load_check: reading /,/^load_check: read /p' "$log" | grep -E 'Warning|WARNING|Error|ERROR' |
            head -3 | paste -sd ';' | sed 's/;/; /g')
        if [ -n "$dropped" ]; then
            errors="${errors:+$errors; }$dropped"
        fi
        if ! grep -q '^load_check: read ' "$log"; then
            errors="${errors:+$errors; }the SDC was not read to its end"
        fi
    fi
    warnings=$(grep -c -E '^(Warning|\[WARNING)' "$log")
    if [ $code -eq 0 ] && [ -n "$loaded" ] && [ -z "$errors" ]; then
        echo "load_check: PASS $view: $loaded, $warnings warnings"
    else
        if [ $code -eq 124 ]; then
            errors="timed out after 600 s"
        fi
        echo "load_check: FAIL $view: exit code $code, ${errors:-no error line but nothing loaded}"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "load_check: FAIL $failed of $# files did not load"
    exit 1
fi
echo "load_check: PASS all $# files loaded"
